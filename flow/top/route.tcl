set ::clock_tree_built 1
set input_stage 4_cts
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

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

# LAYERS
# Signals and clocks route on M2 to M7, and M8 and M9 carry power only. The
# clock trunks keep to M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7
set trunk_nets {}
foreach net [$block getNets] {
  if {[string match clk_*_trunk_* [$net getName]] || [$net getName] in {clk_a clk_b clk_scan}} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
set held 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    incr held
  }
}
puts "route: [llength $trunk_nets] trunk nets on M6 and M7, $held nets held"

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow that is left.
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
source $project/flow/common/tree_constraints.tcl
report_slack route

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
source $project/flow/common/tree_constraints.tcl
report_slack route
foreach mode $modes {
  report_checks -scene ss_$mode -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/5_route_global_${mode}_setup.rpt
}

# DETAILED ROUTE
# M1 serves pin access only.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_route_drc.rpt -verbose 1

# HOLD ON EXTRACTED WIRES
# Hold is timed again on the extracted routes and repaired where it falls
# under 5 ps. Only the nets that change are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
source $project/flow/common/tree_constraints.tcl
report_slack route
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_route_drc.rpt -verbose 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
source $project/flow/common/tree_constraints.tcl
report_slack route

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

write_db $results/5_route.odb
