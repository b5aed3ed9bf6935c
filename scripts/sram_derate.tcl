set check_name sram_derate
source [file join [file dirname [info script]] load_timing.tcl]

if {$timing_level ne "flat"} {
  give_up "the read data cross the lane pins, so TIMING_LEVEL must be flat, not $timing_level"
}
set reports [file normalize [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]]
file mkdir $reports

# MACRO DERATE
# Only the macros' late delay changes. Their early derate stays at the constraints' 0.90, because
# it enters only hold, where a macro at SS is no faster than its typical view, and the hold figures
# then stay those of sign-off. The derate belongs to the mode, so the FF scene is not timed here.
set derate [expr {[info exists ::env(SRAM_DERATE)] ? $::env(SRAM_DERATE) : 1.4}]
if {![string is double -strict $derate] || $derate < 1.0} {
  give_up "SRAM_DERATE must be a number of 1.0 or more, not '$derate'"
}
set macro_names {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}
set macro_instances {}
set macro_count 0
foreach name $macro_names {
  set cell [get_lib_cells -quiet */$name]
  set instances [get_cells -quiet -filter "ref_name == $name" *]
  if {[llength $cell] != 1 || [llength $instances] == 0} {
    give_up "no library cell or no instance of $name"
  }
  set_timing_derate -late -cell_delay $derate $cell
  dict set macro_instances $name $instances
  incr macro_count [llength $instances]
  puts "$check_name: $name, [llength $instances] instances, late derate $derate"
}

# A macro of another type would keep the constraints' derate without notice.
set all_macros [get_cells -quiet -filter "ref_name =~ fake*" *]
if {[llength $all_macros] != $macro_count} {
  give_up "[llength $all_macros] macros in the top, but $macro_count of types $macro_names"
}

# PATH GROUPS
proc macro_pins {name ports} {
  set pins {}
  foreach instance [dict get $::macro_instances $name] {
    foreach port $ports {
      lappend pins {*}[get_pins -quiet [get_full_name $instance]/$port]
    }
  }
  return $pins
}

set top_data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {![string match u_lane?/* [get_full_name $pin]]} {
    lappend top_data_pins $pin
  }
}

set bank_reads [macro_pins fakeram7_256x256 {rd_out*}]
set lane_reads [get_pins -quiet u_lane?/rd_data*]
set ram_inputs {addr_in* ce_in we_in wd_in*}
set groups [list \
  "bank reads into the lanes" from [list -through $bank_reads -through $lane_reads] \
  "bank reads into the top" from [list -through $bank_reads -to $top_data_pins] \
  "bank address and enables" to [list -to [macro_pins fakeram7_256x256 {addr_in* ce_in we_in}]] \
  "bank write data" to [list -to [macro_pins fakeram7_256x256 {wd_in*}]] \
  "replica reads" from [list -through [macro_pins fakeram_256x64 {rd_out*}]] \
  "replica address, enables and write data" to [list -to [macro_pins fakeram_256x64 $ram_inputs]] \
  "replay reads" from [list -through [macro_pins fakeregfile_64x64 {rdata_out*}]] \
  "replay read address and enable" to [list -to [macro_pins fakeregfile_64x64 {raddr_in* ren_in}]] \
  "replay writes" to [list -to [macro_pins fakeregfile_64x64 {waddr_in* wdata_in* wen_in}]]]

# WORST SETUP PER GROUP
# An empty pin list would stop find_timing_paths with an error that names no group, so each list is
# checked first. A group without a constrained path fails, never reads as a slack.
set scene ss_$mode
set report $reports/sram_derate_${mode}_$derate.rpt
file delete $report
set missing {}
set negative {}
set uncovered {}
set figures {}
set group_worst [dict create from 1e30 to 1e30]
foreach {label direction selection} $groups {
  foreach {option pins} $selection {
    if {[llength $pins] == 0} {
      puts "$check_name: FAIL, $label: $option matches no pin"
      lappend missing $label
      continue 2
    }
  }
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack \
    {*}$selection]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "$check_name: FAIL, $label: no constrained path in $scene"
    lappend missing $label
    continue
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "$check_name: $mode SS setup, $label, worst [format %.1f $slack] ps, $start -> $end"
  lappend figures "$label [format %.1f $slack] ps"
  dict set group_worst $direction [expr {min([dict get $group_worst $direction], $slack)}]
  if {$slack < 0.0} {
    lappend negative $label
  }
  set channel [open $report a]
  puts $channel "$label\n"
  close $channel
  report_checks -path_delay max -scenes $scene -group_path_count 1 {*}$selection \
    -format full_clock_expanded >> $report
}

# COVERAGE
# The worst path from the macros' clocks and the worst into their inputs must each fall in a group,
# or a path would be left out of the table.
set clock_pins [concat [macro_pins fakeram7_256x256 clk] [macro_pins fakeram_256x64 clk] \
  [macro_pins fakeregfile_64x64 {rclk wclk}]]
set input_pins [concat [macro_pins fakeram7_256x256 $ram_inputs] \
  [macro_pins fakeram_256x64 $ram_inputs] \
  [macro_pins fakeregfile_64x64 {waddr_in* wdata_in* wen_in raddr_in* ren_in}]]
foreach {direction option pins} [list from -from $clock_pins to -to $input_pins] {
  set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack \
    $option $pins]
  if {[llength $paths] == 0} {
    puts "$check_name: FAIL, no constrained path $direction a macro"
    lappend missing "every path $direction a macro"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "$check_name: $mode SS setup, every path $direction a macro,\
    worst [format %.1f $slack] ps, $start -> $end"
  if {$slack < [dict get $group_worst $direction] - 0.05} {
    puts "$check_name: FAIL, the worst path $direction a macro is in no group"
    lappend uncovered $direction
  }
}

# VERDICT
set clocks [expr {$tree_built ? "propagated" : "ideal"}]
set label "macro derate $derate late, $netlists, $parasitics, clocks $clocks"
if {[llength $missing] == 0 && [llength $negative] == 0 && [llength $uncovered] == 0} {
  puts "$check_name: PASS $mode, [join $figures {, }] ($label)"
  exit 0
}
set reasons {}
if {[llength $missing]} {
  lappend reasons "no path in [join $missing {, }]"
}
if {[llength $negative]} {
  lappend reasons "negative in [join $negative {, }]"
}
if {[llength $uncovered]} {
  lappend reasons "the worst path [join $uncovered { and }] a macro in no group"
}
puts "$check_name: FAIL $mode, [join $reasons { and }] ($label)"
exit 1
