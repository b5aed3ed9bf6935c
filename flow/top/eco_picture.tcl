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
# Only the new cells, the macros and the wiring of the changed nets are left in the picture.
array set keep_net {}
foreach name $changed {
  set keep_net($name) 1
}
set nets 0
foreach net [$block getNets] {
  if {[info exists keep_net([$net getName])]} {
    incr nets
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
array set is_new {}
foreach inst $new_cells {
  set is_new($inst) 1
}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
set area [list [expr {double($x_min - $margin) / $dbu}] [expr {double($y_min - $margin) / $dbu}] \
  [expr {double($x_max + $margin) / $dbu}] [expr {double($y_max + $margin) / $dbu}]]
puts "eco_picture: [llength $new_cells] new cells, $nets changed nets, area $area um"
save_image -area $area -width 500 $::env(IMAGE)
