set ::clock_tree_built 1
# The level's last routed database, which make names (ROUTED_STAGE_lane, ROUTED_STAGE_top).
set input_stage $::env(INPUT_STAGE)
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports

# HAND-OFF FILES
# The DEF is written ahead of the extraction, which drops the router's patches.
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTED TIMING
time_extracted $results/final.spef
foreach mode $modes {
  report_checks -scene ss_$mode -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/final_${mode}_setup.rpt
  report_checks -scene ff_$mode -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/final_${mode}_hold.rpt
  puts "final: $mode setup [format %.1f [worst_slack -max -scene ss_$mode]] ps,\
    [format %.1f [total_negative_slack -max -scene ss_$mode]] ps total at the slow corner,\
    hold [format %.1f [worst_slack -min -scene ff_$mode]] ps,\
    [format %.1f [total_negative_slack -min -scene ff_$mode]] ps total at the fast corner"
}
foreach mode $modes {
  foreach scene [list ss_$mode ff_$mode] {
    puts "final: clock latency and skew in $scene"
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene -setup
  }
}
report_design_area
report_design_area > $reports/final_area.rpt
