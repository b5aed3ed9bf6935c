set ::clock_tree_built 1
# The routed top of release 1.0 is the start, read from its own folder.
set input_stage ../top/$::env(START_STAGE)
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING BEFORE
set_routing_layers -signal M2-M7 -clock M2-M7
read_spef $project/build/top/$::env(START_STAGE).spef
source $project/flow/common/tree_constraints.tcl
report_slack eco_lead_before

# CONNECTIONS BEFORE
# Each net's pins are kept, so that the nets whose pins change are known at the end.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}
set old_insts {}
foreach inst [$block getInsts] {
  lappend old_insts $inst
}
array set location_before {}
foreach inst $old_insts {
  set location_before([$inst getName]) [$inst getLocation]
}

# NETLIST CHANGE
# Cells and nets of the new registers' cones, and the loads that now read the new registers.
source $::env(ECO_SCRIPT)
puts "eco_lead: [llength $::eco_flops] registers and [llength $::eco_cells] other cells added"

# TARGET PLACES
# Each new cell goes to the mean place of the cells that it connects to, repeated so that cells
# joined only to new cells settle between them. Nets of more than 16 pins do not pull.
set new_cells [concat $::eco_flops $::eco_cells]
array set is_new {}
foreach inst $new_cells {
  set is_new($inst) 1
}
array set target {}
foreach inst $new_cells {
  set target($inst) {}
}
proc inst_center {inst} {
  if {[info exists ::target($inst)] && $::target($inst) ne {}} {
    return $::target($inst)
  }
  if {[info exists ::is_new($inst)]} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set center [inst_center $other_inst]
        if {$center eq {}} {
          continue
        }
        set sum_x [expr {$sum_x + [lindex $center 0]}]
        set sum_y [expr {$sum_y + [lindex $center 1]}]
        incr count
      }
    }
    if {$count > 0} {
      set target($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
# A cell joined only by wide nets takes the mean of all its nets' cells.
foreach inst $new_cells {
  if {$target($inst) ne {}} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set center [inst_center [$other getInst]]
      if {[$other getInst] ne $inst && $center ne {}} {
        set sum_x [expr {$sum_x + [lindex $center 0]}]
        set sum_y [expr {$sum_y + [lindex $center 1]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco_lead: [$inst getName] connects to no placed cell"
  }
  set target($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# ROOM
# Fillers within 8 um across and four rows up or down of a target make room; every other cell is
# locked while the new ones are legalised.
set removed_fillers {}
set reach_x [expr {8 * $dbu}]
set reach_y [expr {round(4 * 0.27 * $dbu)}]
foreach inst $old_insts {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_cells {
    lassign $target($new) x y
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {![info exists is_new($inst)]} {
    lappend kept_insts $inst
  }
}
array set status_before {}
foreach inst $kept_insts {
  set status_before($inst) [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
  lassign $target($inst) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $kept_insts {
  $inst setPlacementStatus $status_before($inst)
}
set moved 0
foreach inst $kept_insts {
  if {[$inst getLocation] ne $location_before([$inst getName])} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco_lead: $moved start cells moved in legalisation"
}
set displacement 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lassign $target($inst) tx ty
  set displacement [expr {max($displacement, abs($x - $tx) + abs($y - $ty))}]
}
puts "eco_lead: [llength $removed_fillers] fillers taken out, largest move from a target [format %.2f [expr {double($displacement) / $dbu}]] um"

# NEAREST LEAF NETS
# A new load of an old signal joins the net of its buffer tree whose driver is nearest, so that
# the tree's root net is not drawn across the die.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![info exists ::is_new($inst)]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}
proc driver_center {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [inst_center [$driver getInst]]
}
set rejoined 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![info exists pins_before([$net getName])]} {
      continue
    }
    set best $net
    set best_distance inf
    foreach candidate [tree_nets $net] {
      set center [driver_center $candidate]
      if {$center eq {}} {
        continue
      }
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr rejoined
    }
  }
}
puts "eco_lead: $rejoined new loads moved to a nearer net of their signal's buffer tree"

# CLOCKS
# Each new flop hangs on the leaf net of the nearest flop of the core clock's tree whose clock
# arrives within 15 ps of the median at the slow corner. Some leaves are early on purpose (the
# lane port registers), and a new flop there would lose that skew from its paths.
set core_flops {}
foreach inst $kept_insts {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend core_flops $inst
  }
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return [$cell getName]
    }
  }
  return ""
}
array set core_leaf {}
set core_candidates {}
foreach inst $core_flops {
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![info exists core_leaf($name)]} {
    set core_leaf($name) [string match u_clock_mux.* [clock_root $inst]]
  }
  if {$core_leaf($name)} {
    lappend core_candidates $inst
  }
}
array set arrival {}
set arrivals {}
foreach inst $core_candidates {
  set clock_pin [get_pins "[$inst getName]/CLK"]
  if {[llength $clock_pin] != 1} {
    error "eco_lead: no clock pin found for [$inst getName]"
  }
  set arrival($inst) [get_property $clock_pin arrival_max_rise]
  lappend arrivals $arrival($inst)
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set clock_candidates {}
foreach inst $core_candidates {
  if {abs($arrival($inst) - $median) <= 15.0} {
    lappend clock_candidates $inst
  }
}
puts "eco_lead: core clock arrival median [format %.1f $median] ps, [llength $clock_candidates] of [llength $core_candidates] flops within 15 ps"
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $::eco_flops {
  set neighbour [nearest $flop $clock_candidates]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
}
puts "eco_lead: [llength $::eco_flops] new flops on the core tree's leaf nets, of [llength $core_candidates] core flops"

# SCAN
# A new flop joins the chain link between two core flops nearest to it, ahead of the lane's lockup
# latch, so that every chain keeps one run per clock. Flops that share a link follow each other
# from the link's first flop on, nearest first.
set links {}
foreach inst $core_candidates {
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL"} {
    continue
  }
  set driver [$si_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set previous [$driver getInst]
  if {[lsearch -exact $core_candidates $previous] >= 0} {
    lappend links $inst
  }
}
array set link_flops {}
foreach flop $::eco_flops {
  set link [nearest $flop $links]
  lappend link_flops($link) $flop
}
set used_links 0
foreach link [array names link_flops] {
  incr used_links
  set si [$link findITerm SI]
  set previous_net [$si getNet]
  set scan_enable [[$link findITerm SE] getNet]
  set driver_inst [[$previous_net getFirstOutput] getInst]
  set remaining $link_flops($link)
  set here $driver_inst
  while {$remaining ne {}} {
    set next [nearest $here $remaining]
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    [$next findITerm SI] connect $previous_net
    [$next findITerm SE] connect $scan_enable
    set previous_net [[$next findITerm QN] getNet]
    set here $next
  }
  $si disconnect
  $si connect $previous_net
}
puts "eco_lead: new flops stitched into $used_links chain links"

# REPAIR
# Only the new cells and their nets may change: every start cell and net is held, the start
# cells are locked, and the resized new cells are legalised again with the start cells locked.
foreach inst $kept_insts {
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set held_nets {}
foreach net [$block getNets] {
  if {[info exists pins_before([$net getName])]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set new_nets {}
foreach net [$block getNets] {
  if {![info exists pins_before([$net getName])]} {
    lappend new_nets $net
  }
}
estimate_parasitics -placement
report_slack eco_lead_placed
repair_timing -setup -setup_margin 10 -hold -hold_margin 5
detailed_placement
foreach inst $kept_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status_before($inst)
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set moved 0
foreach inst $kept_insts {
  if {[$inst getLocation] ne $location_before([$inst getName])} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco_lead: $moved start cells moved in repair"
}
report_slack eco_lead_repaired

# FILL
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHANGED NETS
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    lappend changed $name
  }
}
set channel [open $results/eco_lead_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
set channel [open $results/eco_lead_fillers.txt w]
puts $channel [join [lsort $removed_fillers] \n]
close $channel
puts "eco_lead: [llength $changed] nets changed, [llength $new_nets] of them new"

write_def $results/7_placed.def
write_db $results/7_placed.odb
