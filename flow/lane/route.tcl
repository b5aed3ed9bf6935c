set ::clock_tree_built 1
set input_stage 4_cts
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports

# GLOBAL ROUTE
# Without -allow_congestion the stage stops on any overflow that is left.
set_routing_layers -signal M2-M5 -clock M2-M5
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
report_slack route

# SETUP BEFORE DETAILED ROUTING
# Detailed routing starts only when setup misses by less than 20 ps (about 2%
# of clk_a) on the global routes. A larger miss goes back to placement.
set setup_floor -20.0
foreach mode $modes {
  report_checks -scene ss_$mode -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/5_route_global_${mode}_setup.rpt
  if {[worst_slack -max -scene ss_$mode] < $setup_floor} {
    error "route: $mode misses setup by more than [expr {-$setup_floor}] ps on the global routes, see $reports/5_route_global_${mode}_setup.rpt"
  }
}

# DETAILED ROUTE
# M1 serves pin access only.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/5_route_drc.rpt -verbose 1

# HOLD ON EXTRACTED WIRES
# Hold is timed again on the extracted routes and repaired where it falls
# under 5 ps. Only the nets that change are routed again.
time_extracted $results/5_route.spef
report_slack route
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/5_route_drc.rpt -verbose 1
time_extracted $results/5_route.spef
report_slack route

# FILL
# Filler cells carry nothing but the supply rails, so they can follow the
# route.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $results/5_route.odb
