set ::clock_tree_built 1
set input_stage 5_route
# The database that this stage writes, which make names (ROUTED_STAGE_top).
set output_stage $::env(STAGE)
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports

# ROUTED TIMING
set_routing_layers -signal M2-M7 -clock M2-M7
read_spef $results/5_route.spef
source $project/flow/common/tree_constraints.tcl
report_slack eco

# SRAM BUDGET
# The plan budgets the SRAMs' access at SS as 1.4 times typical, where the constraints carry 1.1
# for their typical-only views, so setup is repaired with the plan's late derate on them. The
# constraints are read again with their own derate once the changed nets are routed.
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]
foreach mode $modes {
  set_mode $mode
  set_timing_derate -late -cell_delay 1.40 $srams
}
set_mode [lindex $modes 0]
report_slack eco_sram_budget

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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/${output_stage}_drc.rpt -verbose 1
time_extracted $results/$output_stage.spef
report_slack eco

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_supplies

write_db $results/$output_stage.odb
