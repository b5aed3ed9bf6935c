set ::clock_tree_built 1
set input_stage 5_route
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports

# FAST LANE VIEW
set lane_fast $lane_views/bsd_lane_FF.lib
read_liberty -corner ss_[lindex $modes 0] $lane_fast
foreach mode $modes {
  define_scene ff_$mode -mode $mode -liberty [concat $fast_libs [lreplace $macro_libs end end $lane_fast]]
}
set_mode [lindex $modes 0]

proc report_slack {stage} {
  foreach mode $::modes {
    puts "$stage: $mode setup [format %.1f [worst_slack -max -scene ss_$mode]] ps,\
      [format %.1f [total_negative_slack -max -scene ss_$mode]] ps total at the slow corner,\
      hold [format %.1f [worst_slack -min -scene ff_$mode]] ps at the fast corner"
  }
}

proc time_extracted {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::results/6_eco.spef
  read_spef $::results/6_eco.spef
  uplevel #0 [list source $::project/flow/common/tree_constraints.tcl]
}

# ROUTED TIMING
set_routing_layers -signal M2-M7 -clock M2-M7
read_spef $results/5_route.spef
source $project/flow/common/tree_constraints.tcl
report_slack eco

# SETUP AND HOLD REPAIR
# Setup misses left after routing are repaired on the extracted wires to a
# margin of 10 ps, since sign-off's extraction has differed from the flow's
# by a few ps, and hold is held at its 5 ps margin. The filler cells make
# room first, and only the changed nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 10 -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/6_eco_drc.rpt -verbose 1
time_extracted
report_slack eco

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

write_db $results/6_eco.odb
