source [file join [file dirname [info script]] read_def.tcl]

# Supply wires are left out of the picture, so that cells and macros show.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 900 $::env(IMAGE)
