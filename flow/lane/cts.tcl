set input_stage 3_place
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports

# CLOCK TREE
# One tree is built from the output of the lane's clock mux, so that both core
# clocks reach every register through the same buffers. The mux's inputs keep
# their short nets to the enable flops and clock gates.
set mux_or [get_cells -filter "ref_name =~ OR3*" u_clock_mux.*]
if {[llength $mux_or] != 1} {
  error "cts: expected one OR3 in the lane clock mux, found [llength $mux_or]"
}
set tree_root [get_full_name [get_nets -of_objects [get_pins -of_objects $mux_or -filter "direction == output"]]]
puts "cts: tree root $tree_root"

# MUX INPUT BUFFERS
# The enable flops of each mux input get a buffer of their own, so that no
# clock port drives registers with no tree between. The clock gates stay on
# the port nets, which keeps the path into the tree short.
foreach port {clk_a clk_b clk_scan} {
  set flop_pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
    if {[string match DFF* [get_property [$pin instance] ref_name]]} {
      lappend flop_pins $pin
    }
  }
  if {[llength $flop_pins] == 0} {
    error "cts: no mux flop on $port"
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $flop_pins \
    -buffer_name ${port}_flop_buffer -net_name ${port}_flops
  puts "cts: $port drives [llength $flop_pins] mux flops through a buffer"
}

# The tree is built of LVT buffers, since the RVT ones left the lane about
# 35 ps over its share of the insertion delay. CTS_ARGS carries the bounds on
# skew and slew, which hold the port registers near the mean arrival that the
# port budgets count from.
estimate_parasitics -placement
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
if {![info exists ::env(CTS_ARGS)]} {
  error "cts: CTS_ARGS is not set"
}
clock_tree_synthesis -clk_nets $tree_root -buf_list $tree_buffers {*}$::env(CTS_ARGS)

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
source $project/flow/common/tree_constraints.tcl

# PORT BUFFERS
# Every port that meets logic directly gets a buffer of its own, and
# dont_touch keeps the repairs from taking it out again. The clock ports stay
# on their clock gates.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk_a clk_b clk_scan} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "cts: $port_buffers ports get a buffer"

# REPAIR
# Setup is repaired at the slow corner and hold at both corners, in every
# mode. The 10 ps of hold margin covers the routing to come.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach mode $modes {
  report_checks -scene ss_$mode -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/4_cts_${mode}_setup.rpt
  report_checks -scene ff_$mode -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/4_cts_${mode}_hold.rpt
  puts "cts: $mode setup [format %.1f [worst_slack -max -scene ss_$mode]] ps at the slow corner,\
    hold [format %.1f [worst_slack -min -scene ff_$mode]] ps at the fast corner"
}
report_tns
report_tns -min
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_design_area
report_cts -out_file $reports/4_cts_tree.rpt
report_design_area > $reports/4_cts_area.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
