set check_name flat_timing
source [file join [file dirname [info script]] load_timing.tcl]

if {$timing_level ne "flat"} {
  give_up "flat timing needs TIMING_LEVEL flat, not $timing_level"
}
set reports [file normalize [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}]]
file mkdir $reports

bound_lane_handshake

# WORST SLACK PER CORNER
# Setup and hold are both judged at both corners. The worst paths of each go to the reports
# folder.
set pass 1
set figures {}
foreach corner {ss ff} {
  set scene ${corner}_$mode
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -scene $scene -$delay]
    set total [total_negative_slack -scene $scene -$delay]
    if {![string is double -strict $worst] || abs($worst) > 1e20} {
      give_up "no constrained $check path in $scene"
    }
    report_checks -path_delay $delay -scenes $scene -group_path_count 10 -format full_clock_expanded \
      > $reports/flat_${scene}_$check.rpt
    puts "$check_name: $mode [string toupper $corner] $check worst [format %.1f $worst] ps,\
      [format %.1f $total] ps total, paths in flat_${scene}_$check.rpt"
    lappend figures "$check [string toupper $corner] [format %.1f $worst] ps"
    if {$worst < 0.0} {
      set pass 0
    }
  }
}

# VERDICT
set label "$netlists, $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
if {$pass} {
  puts "$check_name: PASS $mode, [join $figures {, }] ($label)"
  exit 0
}
puts "$check_name: FAIL $mode, [join $figures {, }] ($label)"
exit 1
