set input_stage 2_pdn
source [file join [file dirname [info script]] .. common setup.tcl]
set reports $results/reports
file mkdir $reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.70

# SCAN CHAINS
source $project/flow/common/stitch.tcl

# REPAIR
# scan_en is held by case analysis in the functional modes, so repair_design
# is told to buffer it too, under a fanout limit that gives it a tree.
set_max_fanout 24 [get_ports scan_en]
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach mode $modes {
  report_checks -scene ss_$mode -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/3_place_${mode}_paths.rpt
  puts "place: $mode worst slack [format %.1f [worst_slack -max -scene ss_$mode]] ps"
}
report_tns > $reports/3_place_tns.rpt
report_design_area
report_design_area > $reports/3_place_area.rpt
global_route -verbose -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt

write_db $results/3_place.odb
write_def $results/3_place.def

# LANE VIEWS
# The top times every lane by one model in both modes. It is written from
# func_a with the mux's clk_b input opened, so that clk_a and clk_b both reach
# the registers and the model holds the arcs of each.
write_abstract_lef $results/bsd_lane.lef
read_sdc -mode views $sdc_file(func_a)
set_mode views
set clock_or [get_cells -filter "ref_name =~ OR3*" u_clock_mux.*]
if {[llength $clock_or] != 1} {
  error "place: expected one OR3 in the lane clock mux, found [llength $clock_or]"
}
unset_case_analysis [get_pins [get_full_name $clock_or]/B]
define_scene ss_views -mode views -liberty $cell_libs
write_timing_model -scene ss_views -library_name bsd_lane $results/bsd_lane.lib
