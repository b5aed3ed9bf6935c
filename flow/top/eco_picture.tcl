source [file join [file dirname [info script]] .. common read_def.tcl]
set block [ord::get_db_block]

# Supply wires are left out, and the new cells and the nets whose pins changed are highlighted.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
set channel [open $::env(ECO_NETS)]
set changed [split [string trim [read $channel]] \n]
close $channel
set new_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_lead\.|u_config\.lead|eco_lead_)} [$inst getName]]} {
    lappend new_cells $inst
  }
}
if {$new_cells eq {}} {
  error "eco_picture: no new cell found"
}
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
foreach inst $new_cells {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {5 * $dbu}]
gui::clear_selections
foreach inst $new_cells {
  gui::select_inst [$inst getName] 0
}
set nets {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
foreach net $nets {
  gui::highlight_net [$net getName] 1
}
set area [list [expr {double($x_min - $margin) / $dbu}] [expr {double($y_min - $margin) / $dbu}] \
  [expr {double($x_max + $margin) / $dbu}] [expr {double($y_max + $margin) / $dbu}]]
puts "eco_picture: [llength $new_cells] new cells, [llength $nets] changed nets, area $area um"
save_image -area $area -width 1200 $::env(IMAGE)
