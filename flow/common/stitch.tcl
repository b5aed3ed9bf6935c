# Chains are ordered by location after the first global placement. A lane
# has two chains, split at the median height. The top has eight, and chain k
# runs through the top flops nearest lane k and then through both chains of
# lane k, with a lockup latch where it enters the lane. Only SDFH flops are
# chained and scan.tcl swaps no synchronizer or clock mux flop, so no chain
# can end on a synchronizer's first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set band_height [expr {round(5.4 * $dbu)}]

proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $::band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A scan output keeps no driver of its own, so each new driver replaces the
# tie or buffer that the netlist put on it.
proc clear_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

proc drive_with_buffer {from_net to_net near name} {
  clear_drivers $to_net
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc chain_flops {flops first_net} {
  set previous $first_net
  foreach inst $flops {
    reconnect [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

# SCAN FLOPS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set scan_flops [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $scan_flops]
puts "stitch: [llength $scan_flops] scan flops"

# LANE CHAINS
if {$level eq "lane"} {
  set half [expr {[llength $scan_flops] / 2}]
  set chains [list [lrange $scan_flops 0 [expr {$half - 1}]] [lrange $scan_flops $half end]]
  foreach index {0 1} {
    set flops [serpentine [lindex $chains $index]]
    set last_net [chain_flops $flops [port_net "scan_in\[$index\]"]]
    drive_with_buffer $last_net [port_net "scan_out\[$index\]"] [lindex $flops end] scan_out_buffer_$index
    puts "stitch: chain $index has [llength $flops] flops"
  }
}

# TOP CHAINS
# The top's flops are shared out by row (four bands by height) and by side
# (west half to lane 2s, east half to lane 2s+1), in equal numbers.
if {$level eq "top"} {
  set band_size [expr {([llength $scan_flops] + 3) / 4}]
  set shares {}
  for {set row 0} {$row < 4} {incr row} {
    set band [lrange $scan_flops [expr {$row * $band_size}] [expr {($row + 1) * $band_size - 1}]]
    set band [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $band]
    set middle [expr {[llength $band] / 2}]
    lappend shares [lrange $band 0 [expr {$middle - 1}]] [lrange $band $middle end]
  }
  for {set index 0} {$index < 8} {incr index} {
    set lane [$block findInst [format $lane_instance_format $index]]
    if {$lane eq "NULL"} {
      error "stitch: no lane instance [format $lane_instance_format $index]"
    }
    set flops [serpentine [lindex $shares $index]]
    set last_net [chain_flops $flops [port_net "scan_in\[$index\]"]]

    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$index]
    [$lockup findITerm D] connect $last_net
    [$lockup findITerm CLK] connect [[[lindex $flops end] findITerm CLK] getNet]
    set lane_in [odb::dbNet_create $block scan_lane_in_$index]
    [$lockup findITerm Q] connect $lane_in
    $lockup setLocation {*}[[lindex $flops end] getLocation]
    $lockup setPlacementStatus PLACED
    reconnect [$lane findITerm "scan_in\[0\]"] $lane_in

    set lane_link [odb::dbNet_create $block scan_lane_link_$index]
    foreach pin {scan_out[0] scan_in[1]} {
      reconnect [$lane findITerm $pin] $lane_link
    }
    set lane_out [odb::dbNet_create $block scan_lane_out_$index]
    reconnect [$lane findITerm "scan_out\[1\]"] $lane_out
    set port_net [port_net "scan_out\[$index\]"]
    drive_with_buffer $lane_out $port_net $lockup scan_out_buffer_$index
    puts "stitch: chain $index has [llength $flops] top flops and lane [$lane getName]"
  }
}
