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

# CHECKS
# Scan stitching and repair add cells, which the supply rules reach only now.
global_connect
check_supplies
check_constrained $modes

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

# ABSTRACT
# The lane routes on M2 to M5 later, so the abstract blocks each of those layers over the whole
# lane, and the top routes over it on M6 and M7 only.
write_abstract_lef -bloat_occupied_layers $results/bsd_lane.lef
