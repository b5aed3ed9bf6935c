set ::clock_tree_built 1
set input_stage 4_cts
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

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
# Settings of the tool's own for this repair come from a hook (ROUTE_REPAIR_TCL).
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
  source $::env(ROUTE_REPAIR_TCL)
}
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
time_extracted $results/5_route.spef
report_slack route
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_route_drc.rpt -verbose 1
time_extracted $results/5_route.spef
report_slack route

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

write_db $results/5_route.odb
