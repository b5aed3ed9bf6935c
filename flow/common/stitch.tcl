# Chains are ordered by location after the first global placement. A lane
# has two chains, split at the median height. The top has eight, and chain k
# runs through a share of the top's clk_fe flops, then of its clk_dm flops,
# then of its core flops near lane k, and last through both chains of lane
# k. A lockup latch sits at every change of clock, clocked like the last
# flop before it, so that it holds the shifted bit for half a cycle against
# skew between the trees. The lane's last chain drives the scan output port,
# which needs no latch; at the top through a gate on test_mode. Only SDFH flops are chained and scan.tcl swaps no
# synchronizer or clock mux flop, so no chain can end on a synchronizer's
# first stage.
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

# At the top each scan output is gated by test_mode, so that outside test
# the port is held at 0 from power-up on, whatever the unreset flop at the
# end of the chain holds, and has no path in the mission modes. The gate and
# the port buffer stand at the port.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc gate_scan_output {from_net to_net gate_name buffer_name} {
  clear_drivers $to_net
  set bterm [lindex [$to_net getBTerms] 0]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {$boxes eq {}} {
    error "stitch: port [$bterm getName] has no placed pin"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  set gate [odb::dbInst_create $::block $::gate_master $gate_name]
  [$gate findITerm A] connect $from_net
  [$gate findITerm B] connect [port_net test_mode]
  set gated_net [odb::dbNet_create $::block ${gate_name}_y]
  [$gate findITerm Y] connect $gated_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set buffer [odb::dbInst_create $::block $::buffer_master $buffer_name]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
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

# The clock of a flop is named by the cell that drives its clock tree,
# found through buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {$ports eq {}} {
        error "stitch: clock net [$net getName] of [$inst getName] has no driver"
      }
      return [[lindex $ports 0] getName]
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  error "stitch: [$inst getName] has an open clock"
}

proc clock_domain {inst} {
  set root [clock_root $inst]
  foreach {domain pattern} $::clock_domains {
    if {[string match $pattern $root]} {
      return $domain
    }
  }
  error "stitch: [$inst getName] is clocked from $root, which is in no known domain"
}

proc place_lockup {name d_net clock_net location} {
  set lockup [odb::dbInst_create $::block $::lockup_master $name]
  [$lockup findITerm D] connect $d_net
  [$lockup findITerm CLK] connect $clock_net
  set q_net [odb::dbNet_create $::block ${name}_q]
  [$lockup findITerm Q] connect $q_net
  $lockup setLocation {*}$location
  $lockup setPlacementStatus PLACED
  return $q_net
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

# CLOCK DOMAINS
# Chains run through the domains in this order. The core domain comes last,
# next to the lanes, which run on the same core clock.
set clock_domains {fe u_fe_clock_mux.* dm u_dm_clock_mux.* core u_clock_mux.*}
array set domain_flops {}
foreach inst $scan_flops {
  lappend domain_flops([clock_domain $inst]) $inst
}
set domains {}
foreach {domain pattern} $clock_domains {
  if {[info exists domain_flops($domain)]} {
    lappend domains $domain
    puts "stitch: [llength $domain_flops($domain)] scan flops on the $domain clock"
  }
}

# LANE CHAINS
if {$level eq "lane"} {
  if {[llength $domains] != 1} {
    error "stitch: the lane's flops are on [llength $domains] clocks, and its chains have no lockup latches"
  }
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
# Each domain's flops are shared out among the eight chains in equal
# numbers. The clk_fe and clk_dm flops are cut in eight runs along their own
# serpentine. The core flops are cut by row (four bands by height) and by
# side (west half to lane 2s, east half to lane 2s+1).
proc core_shares {flops} {
  set band_size [expr {([llength $flops] + 3) / 4}]
  set shares {}
  for {set row 0} {$row < 4} {incr row} {
    set band [lrange $flops [expr {$row * $band_size}] [expr {($row + 1) * $band_size - 1}]]
    set band [lsort -command {apply {{a b} {
      expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $band]
    set middle [expr {[llength $band] / 2}]
    lappend shares [serpentine [lrange $band 0 [expr {$middle - 1}]]] [serpentine [lrange $band $middle end]]
  }
  return $shares
}

proc run_shares {flops} {
  set ordered [serpentine $flops]
  set shares {}
  for {set index 0} {$index < 8} {incr index} {
    set first [expr {$index * [llength $ordered] / 8}]
    set last [expr {($index + 1) * [llength $ordered] / 8 - 1}]
    lappend shares [lrange $ordered $first $last]
  }
  return $shares
}

if {$level eq "top"} {
  if {[lindex $domains end] ne "core"} {
    error "stitch: the top has no core flops to lead into the lanes"
  }
  array set shares {}
  foreach domain $domains {
    set shares($domain) [expr {$domain eq "core" ? [core_shares $domain_flops($domain)] : [run_shares $domain_flops($domain)]}]
  }
  for {set index 0} {$index < 8} {incr index} {
    set lane [$block findInst [format $lane_instance_format $index]]
    if {$lane eq "NULL"} {
      error "stitch: no lane instance [format $lane_instance_format $index]"
    }
    set net [port_net "scan_in\[$index\]"]
    set previous {}
    set counts {}
    foreach domain $domains {
      set flops [lindex $shares($domain) $index]
      if {$flops eq {}} {
        continue
      }
      # The latch between two domains stands by the last flop of the first,
      # on that flop's clock net.
      if {$previous ne {}} {
        set last [lindex $previous 1]
        set net [place_lockup scan_lockup_${index}_[lindex $previous 0]_$domain $net \
          [[$last findITerm CLK] getNet] [$last getLocation]]
      }
      set net [chain_flops $flops $net]
      set previous [list $domain [lindex $flops end]]
      lappend counts "[llength $flops] $domain"
    }

    # The lane's latch stands at its scan input, so that the half cycle that
    # it leaves is not spent on the wire.
    set lane_pin [$lane findITerm "scan_in\[0\]"]
    set pin_box [$lane_pin getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set lane_in [place_lockup scan_lockup_$index $net [[[lindex $previous 1] findITerm CLK] getNet] $location]
    reconnect $lane_pin $lane_in

    set lane_link [odb::dbNet_create $block scan_lane_link_$index]
    foreach pin {scan_out[0] scan_in[1]} {
      reconnect [$lane findITerm $pin] $lane_link
    }
    set lane_out [odb::dbNet_create $block scan_lane_out_$index]
    reconnect [$lane findITerm "scan_out\[1\]"] $lane_out
    gate_scan_output $lane_out [port_net "scan_out\[$index\]"] scan_out_gate_$index scan_out_buffer_$index
    puts "stitch: chain $index has [join $counts {, }] flops, [llength $counts] lockup latches and lane [$lane getName]"
  }
}
