set ::clock_tree_built 1
set level $::env(LEVEL)
set input_stage $::env(INPUT_STAGE)
source [file join [file dirname [info script]] setup.tcl]
source $project/flow/common/tree_scenes.tcl
set design [expr {$level eq "lane" ? "bsd_lane" : "bsd_top"}]
set views $::env(VIEWS)
file mkdir $views

# CONSTRAINTS ON EXTRACTED WIRES
# The written constraints name the registers nearest the mean clock arrival,
# which are chosen on the final parasitics.
read_spef $results/final.spef
source $project/flow/common/tree_constraints.tcl

# ABSTRACT AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $views/$design.lef
foreach mode $modes {
  write_sdc -mode $mode -map_hpins $views/${design}_$mode.sdc
}
puts "handoff: $design abstract and constraints of [join $modes {, }] in $views"
