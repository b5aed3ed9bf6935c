set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
# Four threads, in OpenROAD and in sta alike.
sta::set_thread_count 4

# A missing input ends the check as a failure, never as a pass.
proc give_up {message} {
  puts "$::check_name: FAIL, $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
  set path [file normalize $::env($variable)]
  if {![file readable $path]} {
    give_up "no file $path ($variable)"
  }
  return $path
}

# DESIGN LEVEL
# lane is the hardened lane alone, top the top with the lanes as timing views, flat the top with
# every lane's netlist linked in.
set timing_level [expr {[info exists ::env(TIMING_LEVEL)] ? $::env(TIMING_LEVEL) : ""}]
if {$timing_level ni {lane top flat}} {
  give_up "TIMING_LEVEL must be lane, top or flat, not '$timing_level'"
}
set sdc_level [expr {$timing_level eq "lane" ? "lane" : "top"}]
set tree_built [expr {[info exists ::env(TREE_BUILT)] && $::env(TREE_BUILT) eq "1"}]

# LIBRARIES
set slow_libs {}
foreach flavor {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_2*.lib*]
  }
}
set fast_libs {}
foreach flavor {R L SL} {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_FF_nldm_$date
    if {![file exists $lib]} {
      give_up "no fast library $lib"
    }
    lappend fast_libs $lib
  }
}
set macro_libs {}
set slow_views {}
set fast_views {}
if {$timing_level ne "lane"} {
  foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    lappend macro_libs $platform/lib/NLDM/$name.lib
  }
}
if {$timing_level eq "top"} {
  set slow_views [list [input_file LANE_SLOW_VIEW]]
  set fast_views [list [input_file LANE_FAST_VIEW]]
}
foreach lib [concat $slow_libs $macro_libs $slow_views $fast_libs $fast_views] {
  read_liberty $lib
}

# TIMER
# The checks run in OpenROAD or in OpenSTA alone (sta). A flat link runs in sta: OpenROAD's
# hierarchical netlist keeps a net that crosses a lane pin as two nets, one for its name and one
# for its pins, and parasitics read under the name never reach the pins (3,473 drivers without
# parasitics on the release layout). sta keeps one net per level and times a crossing net on the
# parasitics read under its top-level name.
set timer [expr {[llength [info commands read_lef]] ? "openroad" : "sta"}]
if {$timing_level eq "flat" && $timer ne "sta"} {
  give_up "a flat link is timed in sta, not in $timer"
}

# NETLISTS
# The lanes stay hierarchical instances in a flat link, so that the top's constraints find their
# pins. sta reads no LEF, which only OpenROAD's netlist needs.
if {$timer eq "openroad"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  if {$timing_level ne "lane"} {
    foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
      read_lef $platform/lef/$name.lef
    }
  }
  if {$timing_level eq "top"} {
    read_lef [input_file LANE_ABSTRACT]
  }
}
if {$timing_level eq "lane"} {
  set lane_netlist [input_file LANE_NETLIST]
  read_verilog $lane_netlist
  link_design bsd_lane
} else {
  set top_netlist [input_file TOP_NETLIST]
  if {$timing_level eq "flat"} {
    set lane_netlist [input_file LANE_NETLIST]
    read_verilog $lane_netlist
  }
  read_verilog $top_netlist
  if {$timer eq "openroad"} {
    link_design -hier bsd_top
  } else {
    link_design bsd_top
  }
}

set lane_instances {}
if {$timing_level eq "flat"} {
  foreach index {0 1 2 3 4 5 6 7} {
    set lane [get_cells -quiet u_lane$index]
    # The hierarchical link gives each copy a module name of its own, such as bsd_lane_u_lane1.
    if {[llength $lane] != 1 || ![string match bsd_lane* [get_property $lane ref_name]]} {
      give_up "u_lane$index is not a linked bsd_lane"
    }
    lappend lane_instances u_lane$index
  }
}

# MODE AND CORNERS
# One session times one mode at both corners. Port delays count from a register of the built
# tree, and the sign-off command's SDC procedures refuse a second mode's delays on the same port.
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : ""}]
if {$mode ni {func_a func_b scan_shift}} {
  give_up "TIMING_MODE must be func_a, func_b or scan_shift, not '$mode'"
}
set sdc_file $project/constraints/${sdc_level}_$mode.sdc
if {![file readable $sdc_file]} {
  give_up "no constraints $sdc_file"
}

# A get_* that matches nothing only warns, so the reading stops on that warning.
proc read_mode_constraints {} {
  with_output_to_variable sdc_log [list read_sdc -mode $::mode $::sdc_file]
  puts -nonewline $sdc_log
  # OpenROAD writes "[WARNING STA-N]", sta "Warning N:".
  if {[regexp {(\[WARNING STA-\d+\]|Warning \d+:)[^\n]*not found[^\n]*} $sdc_log missing]} {
    give_up "$::sdc_file names an object that does not exist: $missing"
  }
}
read_mode_constraints
define_scene ss_$mode -mode $mode -liberty [concat $slow_libs $macro_libs $slow_views]
define_scene ff_$mode -mode $mode -liberty [concat $fast_libs $macro_libs $fast_views]
set_mode $mode

# The lane's view holds the arcs of both core clocks, so each mode cuts those of the clock that
# its lanes do not run on.
if {$timing_level eq "top"} {
  set idle_clocks [dict get {func_a clk_b func_b clk_a scan_shift {clk_a clk_b}} $mode]
  foreach clock $idle_clocks {
    set_disable_timing -from $clock [get_cells u_lane*]
  }
}

# PARASITICS
# Each level has its own file, extracted after routing or estimated from placement. The kind is
# printed with every figure.
proc parasitics_kind {variable} {
  set kind [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {$kind ni {extracted estimated}} {
    give_up "$variable must be extracted or estimated, not '$kind'"
  }
  return $kind
}
# Read once for both scenes, the parasitics gave the fast scene 4 to 6 ps less clock insertion
# than a session of FF alone, so each scene reads its own. A flat link reads one SPEF of the flat
# design (FLAT_SPEF, written by scripts/flat_spef.py from the top's and the lane's). Read one
# after the other, the top's and the lane's parts of a net that crosses a lane pin were kept
# under one net only, and 1,686 drivers had no parasitics and 1,908 had loads without them on the
# release layout.
set parasitics {}
if {$timing_level in {lane flat}} {
  set lane_spef [input_file LANE_SPEF]
  set lane_kind [parasitics_kind LANE_PARASITICS]
}
if {$timing_level in {top flat}} {
  set top_spef [input_file TOP_SPEF]
  set top_kind [parasitics_kind TOP_PARASITICS]
}
if {$timing_level eq "flat"} {
  set flat_spef [input_file FLAT_SPEF]
}
foreach scene [list ss_$mode ff_$mode] {
  switch $timing_level {
    lane {
      read_spef -corner $scene $lane_spef
    }
    top {
      read_spef -corner $scene $top_spef
    }
    flat {
      read_spef -corner $scene $flat_spef
    }
  }
}

# PARASITIC ANNOTATION
# Every driver with a load has parasitics that reach each of its loads, or the check fails. A
# driver whose net has no load (an adder's unused carry or sum output) has no wire, and is
# counted apart.
proc driver_has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    give_up "the parasitic annotation names $name, which is neither a pin nor a port"
  }
  # The pins and ports on the driver's net besides the driver. The fan-out would also follow an
  # arc inside the cell, such as a full adder's CON to SN.
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    return 0
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$others > 1}]
}
proc check_parasitic_annotation {scene} {
  with_output_to_variable text [list report_parasitic_annotation -name $scene -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial]} {
    give_up "unread parasitic annotation report of $scene: [string range $text 0 200]"
  }
  set section ""
  set listed 0
  set floating 0
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      incr listed
      if {[driver_has_load $name]} {
        lappend missing $name
      } else {
        incr floating
      }
    }
  }
  if {$listed != $unannotated} {
    give_up "the parasitic annotation of $scene lists $listed of its $unannotated unannotated drivers"
  }
  set report $::reports_folder/parasitic_annotation_$scene.txt
  set channel [open $report w]
  puts $channel $text
  close $channel
  puts "$::check_name: parasitics $scene, [llength $missing] drivers with loads and no parasitics,\
    $partial with loads that have none, $floating without a load (listed in [file tail $report])"
  if {[llength $missing] || $partial} {
    give_up "parasitics missing in $scene on [llength $missing] drivers and on loads of $partial, first\
      [lindex [concat $missing {-}] 0] ([file tail $report])"
  }
}
set reports_folder [file normalize [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]]
file mkdir $reports_folder
foreach scene [list ss_$mode ff_$mode] {
  check_parasitic_annotation $scene
}
if {$timing_level in {lane flat}} {
  lappend parasitics "lane $lane_kind ([file tail $lane_spef])"
}
if {$timing_level in {top flat}} {
  lappend parasitics "top $top_kind ([file tail $top_spef])"
}
if {$timing_level eq "flat"} {
  lappend parasitics "joined in [file tail $flat_spef]"
}
set parasitics [join $parasitics ", "]
set netlists {}
foreach variable {top_netlist lane_netlist} {
  if {[info exists $variable]} {
    lappend netlists [file tail [set $variable]]
  }
}
set netlists [join $netlists " and "]

# CLOCKS
# Port budgets follow the built tree, so the constraints are read again once the parasitics are in.
if {$tree_built} {
  set ::clock_tree_built 1
  read_mode_constraints
  set_propagated_clock [all_clocks]
}
puts "$check_name: $timing_level $mode, netlists $netlists, parasitics $parasitics,\
  clocks [expr {$tree_built ? "propagated" : "ideal"}]"

# LANE CLOCK SELECT AND ACKNOWLEDGE
# Linked flat, the lane pins are no longer start or end points, so the top's bounds on clk_sel and
# clk_ack (top crossings) name nothing there. A check of the flat link sets them again through the
# pins. clk_sel keeps its hold check, as in the top. clk_ack changes on any mux input clock and is
# synchronized by the clock controller, so it has none.
proc bound_lane_handshake {} {
  set acknowledge_pins [get_pins u_lane*/clk_ack[*]]
  set_max_delay 800 -ignore_clock_latency -through [get_pins u_lane*/clk_sel[*]]
  set_max_delay 800 -ignore_clock_latency -through $acknowledge_pins
  set_false_path -hold -through $acknowledge_pins
}
