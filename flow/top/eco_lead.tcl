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

# SLACK OF THE OLD SIGNALS
# The new cones read old registers' outputs (eco_leaf_net in the netlist script). The worst setup
# slack at each such output is read now, on release 1.0's netlist and parasitics; once the new
# cells hang on these nets without parasitics of their own, the timer reads figures down to
# -5,000 ps there.
proc timing_pin {inst pin} {
  set found [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]]
  if {[llength $found] != 1} {
    error "eco_lead: no timing pin [$inst getName]/$pin"
  }
  return $found
}
set fh [open $::env(ECO_SCRIPT)]
set eco_text [read $fh]
close $fh
array set slack_before {}
foreach {all inst_name pin_name} [regexp -all -inline {eco_leaf_net \{([^\}]*)\} (\S+)\]} $eco_text] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_lead: the netlist script reads $inst_name, which is not in the start database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco_lead: no net on [$inst getName]/$pin_name"
  }
  set slack_before([$net getName]) [get_property [timing_pin $inst $pin_name] slack_max]
}
puts "eco_lead: setup slack read at [array size slack_before] old outputs that the new cones read"

# CRITICAL OLD NETS
# Nets whose driver's worst setup slack in release 1.0 is under ECO_CRITICAL_PS are listed, and
# the ECO's routing never takes them as blockers for a violation. In layout 16 the router took 472
# held nets near violations again, and two nets of u_replay_engine's path into wr_data[49] came
# back with 8.1 to 11.7 fF and 5.7 to 9.1 fF: that path went from +16.3 to -14.3 ps.
set critical_ps [expr {[info exists ::env(ECO_CRITICAL_PS)] ? $::env(ECO_CRITICAL_PS) : 60.0}]
set critical_nets {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $critical_ps} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {[llength $net] == 1} {
    lappend critical_nets [string map {\\ ""} [get_full_name $net]]
  }
}
set critical_nets [lsort -unique $critical_nets]
# Each name as the database and the router's report write it, and as the DEF escapes it.
set channel [open $results/eco_lead_critical.txt w]
foreach name $critical_nets {
  puts $channel $name
  set escaped [string map {[ \\[ ] \\]} $name]
  if {$escaped ne $name} {
    puts $channel $escaped
  }
}
close $channel
puts "eco_lead: [llength $critical_nets] old nets with under $critical_ps ps of setup slack, held from rerouting"

# SLACK OF THE OLD FLOPS
# Setup slack of the paths that each flop or latch launches and hold slack of those it captures,
# read before the change too, for the choice of the leaf nets that the new leaf buffers hang on.
array set launch_slack {}
array set capture_hold {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDFH|DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  set launch inf
  set hold inf
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {$pin in {Q QN}} {
      set launch [expr {min($launch, [get_property [timing_pin $inst $pin] slack_max])}]
    } elseif {$pin in {D SI}} {
      set hold [expr {min($hold, [get_property [timing_pin $inst $pin] slack_min])}]
    }
  }
  set launch_slack($inst) $launch
  set capture_hold($inst) $hold
}
puts "eco_lead: setup and hold slack read at [array size launch_slack] flops and latches"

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
# Registers named together in the cluster file (ECO_CLUSTERS, one regular expression a line, on
# names without DEF escapes) share the mean of their targets in every round, so that the logic of
# one cycle between them settles around them. In the ninth layout a subband's reach registers
# stood 90 um from its start and base registers, by the pull of the counters, and the base
# subtractor's path between them missed setup by 54.9 ps with estimated wires.
set clusters {}
if {[info exists ::env(ECO_CLUSTERS)] && $::env(ECO_CLUSTERS) ne ""} {
  set fh [open $::env(ECO_CLUSTERS)]
  foreach line [split [read $fh] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set cluster {}
    foreach flop $::eco_flops {
      if {[regexp -- $line [string map {\\ ""} [$flop getName]]]} {
        lappend cluster $flop
      }
    }
    if {[llength $cluster] == 0} {
      error "eco_lead: cluster $line names no new register"
    }
    lappend clusters $cluster
    puts "eco_lead: cluster of [llength $cluster] registers: $line"
  }
  close $fh
}
# A cell with nets of at most ECO_LOCAL_PINS pins takes the mean of those alone. In layout 15 an
# inverter that all four subbands' subtractors share sat at the mean of the four clusters, and
# through its five-pin net it drew subband 2's full adders 40 to 90 um from their registers; after
# repair the subtractor still missed by 271.2 ps.
set local_pins [expr {[info exists ::env(ECO_LOCAL_PINS)] ? $::env(ECO_LOCAL_PINS) : 4}]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    foreach limit [list $local_pins 16] {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} {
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
        break
      }
    }
    if {$count > 0} {
      set target($inst) [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach flop $cluster {
      if {$target($flop) ne {}} {
        set sum_x [expr {$sum_x + [lindex $target($flop) 0]}]
        set sum_y [expr {$sum_y + [lindex $target($flop) 1]}]
        incr count
      }
    }
    if {$count > 0} {
      set centre [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      foreach flop $cluster {
        set target($flop) $centre
      }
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

# TAPS
# An old net that gains pins is routed again whole, and carries the new loads and their wire. In
# the fifth layout a buffer for loads 29.2 um away, put beside the old pin nearest to them, took
# 5.3 fF more onto the core reset's synchroniser (an x1 flop with set and reset), whose path into
# u_buf0.data_bank[1] went from +40.8 to -8.2 ps. New loads of an old signal now get a buffer of
# their own beside the driver of the net of its buffer tree that has the pin nearest to them,
# when they lie more than 20 um from that pin or when the driver's worst setup slack is under
# 60 ps; otherwise they join that net directly.
# The tree follows buffers and pairs of inverters, so that every net of it carries the signal with
# its own polarity. In layout 12 the tap of the core reset sat on the synchroniser's own output,
# an x1 flop, whose output then took 122 ps against 84 ps in release 1.0; the same signal comes
# again two inverters on, driven by an x2 inverter and then by x6 buffers. A tap for a signal with
# under 60 ps of slack therefore never reads the signal's first net where the tree has another.
proc tree_nets {net} {
  set nets [list $net]
  set parity [list 0]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [info exists ::is_new($inst)] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [lsearch -exact $nets $out] < 0} {
        lappend nets $out
        lappend parity [expr {([lindex $parity $index] + [string match INV* $master]) % 2}]
      }
    }
  }
  set same {}
  foreach tree_net $nets odd $parity {
    if {!$odd} {
      lappend same $tree_net
    }
  }
  return $same
}
set tap_reach [expr {20 * $dbu}]
set tap_slack 60.0
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$tap_master eq "NULL"} {
  error "eco_lead: no tap buffer master"
}
array set tap_loads {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || ![info exists pins_before([$net getName])] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    lappend tap_loads([$net getName]) $iterm
  }
}
set taps {}
set direct 0
foreach name [lsort [array names tap_loads]] {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $tap_loads($name) {
    lassign $target([$iterm getInst]) x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $tap_loads($name)]
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  set best_net {}
  set best_place {}
  set best_distance inf
  # The signal's slack as read before the change; a signal whose slack was not read gets a tap.
  set slack [expr {[info exists slack_before($name)] ? $slack_before($name) : -1e9}]
  set candidates [tree_nets [$block findNet $name]]
  if {$slack < $tap_slack && [llength $candidates] > 1} {
    set candidates [lrange $candidates 1 end]
  }
  foreach tree_net $candidates {
    foreach pin [$tree_net getITerms] {
      set other [$pin getInst]
      if {[info exists is_new($other)]} {
        continue
      }
      set center [inst_center $other]
      set distance [expr {abs([lindex $center 0] - $cx) + abs([lindex $center 1] - $cy)}]
      if {$distance < $best_distance} {
        set best_net $tree_net
        set best_place $center
        set best_distance $distance
      }
    }
  }
  if {$best_net eq {}} {
    error "eco_lead: net $name has no placed pin"
  }
  set driver [$best_net getFirstOutput]
  if {$driver ne "NULL"} {
    set best_place [inst_center [$driver getInst]]
  }
  if {$best_distance <= $tap_reach && $slack >= $tap_slack} {
    incr direct
    continue
  }
  set index [llength $taps]
  set tap [odb::dbInst_create $block $tap_master eco_tap_$index]
  set tap_net [odb::dbNet_create $block eco_tap_net_$index]
  [$tap findITerm A] connect $best_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm $tap_loads($name) {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set target($tap) $best_place
  set is_new($tap) 1
  set is_tap($tap) 1
  lappend taps $tap
  lappend new_cells $tap
  lappend ::eco_cells $tap
  puts "eco_lead: tap $index on [$best_net getName] (slack [format %.1f $slack] ps) for $count loads\
    [format %.1f [expr {$best_distance / $dbu}]] um away"
}
puts "eco_lead: [llength $taps] tap buffers added, $direct old signals joined directly"

# ROOM
# Fillers within ECO_ROOM_UM across and ECO_ROOM_ROWS rows up or down of a target make room; every
# other cell is locked while the new ones are legalised, each new cell with ECO_PAD_SITES free
# sites kept on either side. With 8 um and four rows, the clustered registers of the tenth layout
# and their logic were moved up to 66.5 um from their targets, the base subtractor's wires were
# cut by buffers, and its path missed setup by 81.7 ps with estimated wires. With 20 um, ten rows
# and no padding (the eleventh layout), the new cells filled every site around the clusters, and
# the router left 177 violations on M2 after six rounds.
foreach {var default} {ECO_ROOM_UM 20 ECO_ROOM_ROWS 10 ECO_PAD_SITES 1} {
  set $var [expr {[info exists ::env($var)] ? $::env($var) : $default}]
}
puts "eco_lead: room $ECO_ROOM_UM um across and $ECO_ROOM_ROWS rows, $ECO_PAD_SITES sites of padding"
set removed_fillers {}
set reach_x [expr {round($ECO_ROOM_UM * $dbu)}]
set reach_y [expr {round($ECO_ROOM_ROWS * 0.27 * $dbu)}]
# Whether a box reaches into the window of reach_x across and reach_y up or down around x y.
proc in_window {box x y reach_x reach_y} {
  return [expr {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
    && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y}]
}
# WIRED SITES
# A new cell put under held wiring on M2 may find no way into its pins, and a new flop's own M2
# shapes may touch the wire. In layout 22 the router could not reach the pins of 17 new cells (52
# held nets were routed again to free them), and in its third round 59 of its 224 violations lay
# between held M2 wires and new flops (that round's violations named 89 held nets, which were
# routed again); 311 held nets were routed again in all, where the goal of at most 1,300 rerouted
# nets left room for 39. ECO_OCCUPIED names a file of the stretches of each row whose inner M2
# tracks carry the start's wiring (scripts/eco_route.py occupied); a filler in the room that
# reaches into one stays, so that new cells go only where those tracks are free.
array set occupied_rows {}
if {[info exists ::env(ECO_OCCUPIED)] && $::env(ECO_OCCUPIED) ne ""} {
  set fh [open $::env(ECO_OCCUPIED)]
  set stretches 0
  foreach line [split [read $fh] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 0]]} {
      error "eco_lead: $::env(ECO_OCCUPIED): unreadable line '$line'"
    }
    lassign $line row_y x1 x2
    lappend occupied_rows($row_y) $x1 $x2
    incr stretches
  }
  close $fh
  if {$stretches == 0} {
    error "eco_lead: $::env(ECO_OCCUPIED) holds no stretch"
  }
  puts "eco_lead: $stretches stretches of wired M2 tracks in [array size occupied_rows] rows ($::env(ECO_OCCUPIED))"
}
# Whether a box reaches into a wired stretch of its row.
proc occupied {box} {
  global occupied_rows
  set row_y [$box yMin]
  if {![info exists occupied_rows($row_y)]} {
    return 0
  }
  foreach {x1 x2} $occupied_rows($row_y) {
    if {$x1 < [$box xMax] && $x2 > [$box xMin]} {
      return 1
    }
  }
  return 0
}
# The fillers that stay, for the room of the new leaf buffers below.
set fillers_left {}
set fillers_wired 0
foreach inst $old_insts {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set taken 0
  foreach new $new_cells {
    lassign $target($new) x y
    if {[in_window $box $x $y $reach_x $reach_y]} {
      if {[occupied $box]} {
        incr fillers_wired
        break
      }
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
      set taken 1
      break
    }
  }
  if {!$taken} {
    lappend fillers_left $inst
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
if {$ECO_PAD_SITES > 0} {
  set padded [get_cells [lmap inst $new_cells {string map {[ \\[ ] \\]} [$inst getName]}]]
  if {[llength $padded] != [llength $new_cells]} {
    error "eco_lead: [llength $padded] of [llength $new_cells] new cells found for padding"
  }
  set_placement_padding -instances $padded -left $ECO_PAD_SITES -right $ECO_PAD_SITES
}
# The global placer then spreads the new cells from their targets into the room made for them, by
# their wires, before legalisation; every other cell stands locked. Legalised from the targets
# alone (layouts 16 to 20), the new logic kept long wires that the estimate at placement did not
# foretell: repair added 300 to 330 cells, and the routed layouts missed setup in func_a by 41.3
# to 168.4 ps on new paths (a subband's count of written samples, and its comparison with the
# round's lead). Placed so (layout 21), repair added 91 cells and the routed layout met setup
# (+10.3 ps in func_a by the flow's extraction). ECO_GLOBAL_PLACE=0 leaves the step out.
# With the wired sites kept (section WIRED SITES) the room is about two fifths smaller. At the
# density of 0.9 used before, the legaliser then moved 125 new cells over 12 rows, and after
# repair the router took 26 held nets again to reach cells that had gone onto wired sites
# (layout 30); at 0.7 it moved 68 and took one (layout 31).
if {![info exists ::env(ECO_GLOBAL_PLACE)] || $::env(ECO_GLOBAL_PLACE)} {
  global_placement -incremental -density [expr {[info exists ::env(ECO_GLOBAL_DENSITY)] ? $::env(ECO_GLOBAL_DENSITY) : 0.7}]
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
puts "eco_lead: $fillers_wired fillers in the room kept, since they lie under wired M2 tracks"
puts "eco_lead: [llength $removed_fillers] fillers taken out, largest move from a target [format %.2f [expr {double($displacement) / $dbu}]] um"

# NEAREST LEAF NETS
# A new load of an old signal joins the net of its buffer tree whose driver is nearest, so that
# the tree's root net is not drawn across the die.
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
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![info exists pins_before([$net getName])]
        || [info exists is_tap($inst)]} {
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
# The new flops get leaf buffers of their own. Hung on the old leaf nets, as in the fourth layout,
# they piled up on the nearest ones: the same placement put 44 new flops on a leaf of 45 and 23 on
# the leaf of 41 that clocks u_fe_reset_core.sync_retime[1], where the fe reset path starts that
# missed setup by 30.4 ps in that layout, and every old flop of such a leaf is clocked later. The
# new flops are now split by place into groups of about the mean fanout of the core tree's leaf
# buffers, and each group gets a copy of the leaf buffer nearest to it, driven from that buffer's
# leaf net, among the leaves whose flops' clock arrives within 15 ps of the median at the slow
# corner. Some leaves are early on purpose (the lane port registers), and a new flop there would
# lose that skew from its paths.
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
# The candidate placed nearest to a point, and its distance.
proc nearest_to {point candidates} {
  lassign $point x y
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
  return [list $best $best_distance]
}
proc nearest {inst candidates} {
  return [lindex [nearest_to [$inst getLocation] $candidates] 0]
}
# A new leaf buffer hangs on an old leaf net, whose flops it loads like one more flop, and not on
# the net above the leaves: in the fifth and seventh layouts copies hung there clocked the whole
# subtree later (u_fe_reset_core.sync_retime[1] by 14.0 and 26.7 ps), and old paths that start
# there missed setup. The leaf net must be one whose flops launch paths with at least 30 ps of
# setup slack and capture paths with at least 15 ps of hold slack, by release 1.0's timing.
# The new leaves are balanced to the median: a leaf whose flops' clock arrives more than 3 ps from
# it is not copied. In the seventh layout two new leaves came 29.5 ps apart at SS, which the
# subtractor's path from the reach registers to the base registers paid.
array set leaf_arrival {}
foreach inst $clock_candidates {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    set leaf_arrival([$driver getInst]) $arrival($inst)
  }
}
set leaf_buffers {}
set leaf_sinks 0
set unsafe_leaves 0
array set seen_leaf {}
foreach inst $clock_candidates {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {[info exists seen_leaf($buffer)] || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set seen_leaf($buffer) 1
  set sinks [expr {[llength [[$driver getNet] getITerms]] - 1}]
  incr leaf_sinks $sinks
  # Every sink must be a flop or latch with that slack; a clock gate, a macro or a lane is not
  # judged here, and its leaf is not used.
  set safe [expr {abs($leaf_arrival($buffer) - $median) <= 3.0}]
  foreach iterm [[$driver getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $buffer} {
      continue
    }
    if {![info exists launch_slack($sink)] || $launch_slack($sink) < 30.0 || $capture_hold($sink) < 15.0} {
      set safe 0
      break
    }
  }
  if {$safe} {
    lappend leaf_buffers $buffer
  } else {
    incr unsafe_leaves
  }
}
if {[llength $leaf_buffers] == 0} {
  error "eco_lead: no leaf net of the core tree within 3 ps of the median with the slack to carry a new leaf buffer"
}
set mean_fanout [expr {double($leaf_sinks) / ([llength $leaf_buffers] + $unsafe_leaves)}]
puts "eco_lead: [llength $leaf_buffers] leaf nets may carry a new leaf buffer; $unsafe_leaves are off the median or have too little slack"
set flop_count [llength $::eco_flops]
set group_count [expr {int(ceil($flop_count / $mean_fanout))}]
# Groups by k-means on the flops' places, from centres spread through the flops sorted by x.
proc place_of {inst} {
  return [$inst getLocation]
}
# The mean place of some cells, not rounded.
proc mean_place {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [place_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
# The width and height of the box around some cells' places.
proc spread {insts} {
  set xs [lmap inst $insts {lindex [place_of $inst] 0}]
  set ys [lmap inst $insts {lindex [place_of $inst] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
# The first centres are spread along the longer side of the flops' spread. Spread along x on the
# tall, narrow region of the new flops (about 36 by 280 um), k-means gave a group of 31 flops
# 104 um tall, whose leaf net took 36 ps of wire to its farthest flop at SS.
lassign [spread $::eco_flops] all_width all_height
set long_axis [expr {$all_width >= $all_height ? 0 : 1}]
set by_axis [lsort -integer -index 1 [lmap flop $::eco_flops {list $flop [lindex [place_of $flop] $long_axis]}]]
set centres {}
for {set g 0} {$g < $group_count} {incr g} {
  set pick [lindex $by_axis [expr {int(($g + 0.5) * $flop_count / $group_count)}] 0]
  lappend centres [place_of $pick]
}
for {set round 0} {$round < 30} {incr round} {
  array unset members
  foreach flop $::eco_flops {
    lassign [place_of $flop] x y
    set best 0
    set best_distance inf
    for {set g 0} {$g < $group_count} {incr g} {
      lassign [lindex $centres $g] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $g
        set best_distance $distance
      }
    }
    lappend members($best) $flop
  }
  set moved_centre 0
  for {set g 0} {$g < $group_count} {incr g} {
    if {![info exists members($g)]} {
      continue
    }
    set centre [lmap value [mean_place $members($g)] {expr {round($value)}}]
    if {$centre ne [lindex $centres $g]} {
      set moved_centre 1
    }
    lset centres $g $centre
  }
  if {!$moved_centre} {
    break
  }
}
# k-means leaves some groups far larger than a leaf, in flops or in extent: such a group is cut
# into strips along its wider side, each of at most ECO_CLOCK_GROUP_FLOPS flops (and no more than
# the mean fanout) and no longer than ECO_CLOCK_GROUP_UM. With the mean fanout (45.4) as the only
# bound, a leaf net of 38 flops in layout 31 had 72.5 ps of clock slew at TT, against at most 60.
set group_reach [expr {([info exists ::env(ECO_CLOCK_GROUP_UM)] ? $::env(ECO_CLOCK_GROUP_UM) : 30) * $dbu}]
set group_flops [expr {min($mean_fanout, [info exists ::env(ECO_CLOCK_GROUP_FLOPS)] ? $::env(ECO_CLOCK_GROUP_FLOPS) : 32)}]
set groups {}
for {set g 0} {$g < $group_count} {incr g} {
  if {![info exists members($g)]} {
    continue
  }
  set size [llength $members($g)]
  lassign [spread $members($g)] width height
  set extent [expr {max($width, $height)}]
  if {$size <= $group_flops && $extent <= $group_reach} {
    lappend groups $members($g)
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap pair [lsort -integer -index 1 [lmap flop $members($g) {list $flop [lindex [place_of $flop] $axis]}]] {lindex $pair 0}]
  set pieces [expr {max(int(ceil(double($size) / $group_flops)), int(ceil(double($extent) / $group_reach)))}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    lappend groups [lrange $ordered [expr {$piece * $size / $pieces}] [expr {($piece + 1) * $size / $pieces - 1}]]
  }
}
set largest_extent 0
foreach group $groups {
  lassign [spread $group] width height
  set largest_extent [expr {max($largest_extent, $width, $height)}]
}
puts "eco_lead: [llength $groups] groups of new flops from $group_count k-means groups, the widest\
  [format %.1f [expr {$largest_extent / double($dbu)}]] um across"
# Each copy stands beside the leaf buffer that it copies, so that the old leaf net gains a pin and
# next to no wire, and drives its new flops from there; each leaf buffer is copied once. In layout
# 12 the copies stood at their groups' centres, three of them on one leaf net and up to 22 um from
# its buffer, and the new flops were clocked up to 596 ps at SS, against at most 590. Fillers
# within ECO_CLOCK_ROOM_UM and ECO_CLOCK_ROOM_ROWS of the copied buffer make room for the copy.
foreach {var default} {ECO_CLOCK_ROOM_UM 4 ECO_CLOCK_ROOM_ROWS 2} {
  set $var [expr {[info exists ::env($var)] ? $::env($var) : $default}]
}
set clock_reach_x [expr {round($ECO_CLOCK_ROOM_UM * $dbu)}]
set clock_reach_y [expr {round($ECO_CLOCK_ROOM_ROWS * 0.27 * $dbu)}]
array set gone {}
set clock_buffers {}
set clock_nets {}
set parents {}
set free_leaves $leaf_buffers
foreach group $groups {
  lassign [lmap value [mean_place $group] {expr {round($value)}}] cx cy
  lassign [nearest_to [list $cx $cy] $free_leaves] template best_distance
  if {$template eq {}} {
    error "eco_lead: no leaf buffer left to copy for a group of [llength $group] new flops"
  }
  set free_leaves [lsearch -all -inline -not -exact $free_leaves $template]
  set index [llength $clock_buffers]
  set parent [[$template findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [$template getMaster] u_lead.eco_clkbuf_$index]
  set leaf [odb::dbNet_create $block u_lead.eco_clknet_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  foreach flop $group {
    [$flop findITerm CLK] connect $leaf
  }
  lassign [$template getLocation] tx ty
  set cleared 0
  foreach inst $fillers_left {
    if {[info exists gone($inst)]} {
      continue
    }
    if {[in_window [$inst getBBox] $tx $ty $clock_reach_x $clock_reach_y] && ![occupied [$inst getBBox]]} {
      set gone($inst) 1
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
      incr cleared
    }
  }
  $buffer setLocation $tx $ty
  $buffer setPlacementStatus PLACED
  set is_new($buffer) 1
  lappend clock_buffers $buffer
  lappend clock_nets $leaf
  lappend parents [$parent getName]
  puts "eco_lead: leaf buffer $index ([[$template getMaster] getName], a copy of [$template getName] beside it, on its net\
    [$parent getName], $cleared fillers taken out) for [llength $group] new flops, whose centre is\
    [format %.1f [expr {$best_distance / double($dbu)}]] um from it"
}
set kept {}
foreach inst $kept_insts {
  if {![info exists gone($inst)]} {
    lappend kept $inst
  }
}
set kept_insts $kept
puts "eco_lead: $flop_count new flops on [llength $clock_buffers] new leaf buffers (mean fanout of the\
  core tree's leaves [format %.1f $mean_fanout]) on [llength [lsort -unique $parents]] old leaf nets"

# SCAN
# Each group of new flops that shares a leaf buffer is one run of the chain, put into the link
# between two core flops nearest to the group, ahead of the lane's lockup latch, so that every
# chain keeps one run per clock; no link takes two groups. The run starts with a buffer of its own
# on the link's first net: in the fifth layout new flops took their scan input straight from the
# held output net of an old flop, where repair could put no hold buffer, and one such link missed
# hold by 1.4 ps. Within a run the flops follow each other nearest first.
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
set scan_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set scan_buffers {}
foreach group $groups {
  set centre [mean_place $group]
  set link [lindex [nearest_to $centre $links] 0]
  if {$link eq {}} {
    error "eco_lead: no chain link left for a group of new flops"
  }
  set links [lsearch -all -inline -not -exact $links $link]
  set si [$link findITerm SI]
  set link_net [$si getNet]
  set scan_enable [[$link findITerm SE] getNet]
  set driver_inst [[$link_net getFirstOutput] getInst]
  set first [nearest $driver_inst $group]
  set index [llength $scan_buffers]
  # The run's scan enable comes from a buffer of its own at the run's mean place, on the link's
  # scan enable net. In layout 21 the runs' flops sat on the old scan enable nets, which repair
  # may not change, and 34 of their SE pins were over the 320 ps slew limit at sign-off (up to
  # 377.5 ps).
  set enable_buffer [odb::dbInst_create $block $enable_master u_lead.eco_sebuf_$index]
  set enable_net [odb::dbNet_create $block u_lead.eco_senet_$index]
  [$enable_buffer findITerm A] connect $scan_enable
  [$enable_buffer findITerm Y] connect $enable_net
  lassign [lmap value $centre {expr {round($value)}}] x y
  $enable_buffer setLocation $x $y
  $enable_buffer setPlacementStatus PLACED
  set is_new($enable_buffer) 1
  set buffer [odb::dbInst_create $block $scan_master u_lead.eco_scanbuf_$index]
  set previous_net [odb::dbNet_create $block u_lead.eco_scannet_$index]
  [$buffer findITerm A] connect $link_net
  [$buffer findITerm Y] connect $previous_net
  lassign [$first getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set is_new($buffer) 1
  lappend scan_buffers $buffer
  set remaining $group
  set here $driver_inst
  while {$remaining ne {}} {
    set next [nearest $here $remaining]
    set remaining [lsearch -all -inline -not -exact $remaining $next]
    [$next findITerm SI] connect $previous_net
    [$next findITerm SE] connect $enable_net
    set previous_net [[$next findITerm QN] getNet]
    set here $next
  }
  $si disconnect
  $si connect $previous_net
}
set used_links [llength $scan_buffers]
puts "eco_lead: new flops stitched into $used_links chain links, each run behind a scan enable buffer of its own"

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
# The new leaf buffers keep the size of the leaf buffer they copy; placement may still move them.
foreach inst $clock_buffers {
  $inst setDoNotTouch 1
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
# Nets whose pins changed, and new nets.
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![info exists ::pins_before($name)] || $::pins_before($name) ne [net_pins $net]} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}
estimate_parasitics -placement
report_slack eco_lead_placed
# Repair runs on estimated wires on every net; the ECO is judged by the timing with release
# 1.0's extraction on the nets that it leaves alone (eco_lead_mixed below). For layout 12 the
# estimate read -53.7 ps in func_a after repair, the mixed timing +12.4 ps. Repair on the mixed
# parasitics was tried on layout 14: design repair then put 559 buffers onto the new nets, chains
# of slew buffers among them, and took func_a from -1,213.7 to -1,322.0 ps; timing repair alone on
# them changed only 55 cells, as on extracted wires, and left -378.5 ps, where repair on the
# estimate left -271.2 ps on the same placement (layout 15). Repair changes no old net, so the
# list of estimated nets is that of now.
set channel [open $results/eco_lead_estimated.txt w]
puts $channel [join [changed_nets] \n]
close $channel
set kept_spef $results/eco_lead_kept.spef
exec python3 $project/scripts/filter_spef.py --spef $project/build/top/$::env(START_STAGE).spef \
  --drop $results/eco_lead_estimated.txt --out $kept_spef >@ stdout 2>@ stderr
# Routed new wires came out longer than estimated: in the fourth layout nine pins of new nets were
# over the 320 ps slew limit at sign-off (up to 456 ps), and a scan link between two new flops
# missed hold by 2.1 ps where the estimate had left more than the 5 ps margin. Slew and
# capacitance are repaired with 30% to spare ahead of the timing repair, and hold with 15 ps to
# spare, and once more after the timing repair for the nets that it made. In a trial that also cut
# new wires at 80 um, the second design repair took the estimated setup from -61.1 to -126.7 ps;
# the wires are not cut now.
# ECO_REPAIR_ARGS: further options of the timing repair (none by default).
set repair_args [expr {[info exists ::env(ECO_REPAIR_ARGS)] ? $::env(ECO_REPAIR_ARGS) : ""}]
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 10 -hold -hold_margin 15 {*}$repair_args
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 30
# LEGALISATION AFTER REPAIR
# The resized and new cells are legalised with every start cell locked. Where no free site is
# near, the legaliser moves a cell far: in the trials of the wired-site rule a flop of subband 2
# went 93 um from its cluster, and the long leaf net to it clocked its neighbours 35 to 44 ps late
# at FF, which missed hold by up to 22.6 ps. A cell moved more than ECO_FAR_UM goes back, the
# fillers beside its place are taken out (wired tracks or not), and the cells are legalised again;
# the router then routes any held net that walls off its pins again.
set before_legal {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    lappend before_legal $inst [$inst getLocation]
  }
}
detailed_placement
set far_reach [expr {round(([info exists ::env(ECO_FAR_UM)] ? $::env(ECO_FAR_UM) : 10) * $dbu)}]
set far {}
foreach {inst place} $before_legal {
  lassign $place x0 y0
  lassign [$inst getLocation] x y
  if {abs($x - $x0) + abs($y - $y0) > $far_reach} {
    lappend far $inst $place
  }
}
if {[llength $far]} {
  # The windows by row: the cell's own row and one row up and down, its width and 2 um more on
  # either side.
  array unset far_windows
  array unset held_again
  foreach {inst place} $far {
    lassign $place x0 y0
    $inst setLocation $x0 $y0
    set box [$inst getBBox]
    set reach_x [expr {[$box getDX] + round(2 * $dbu)}]
    foreach row_y [list [expr {$y0 - [$box getDY]}] $y0 [expr {$y0 + [$box getDY]}]] {
      lappend far_windows($row_y) [expr {$x0 - $reach_x}] [expr {$x0 + $reach_x}]
    }
  }
  set cleared 0
  foreach filler $kept_insts {
    if {[info exists gone($filler)]} {
      continue
    }
    set fbox [$filler getBBox]
    set row_y [$fbox yMin]
    if {![info exists far_windows($row_y)] || ![string match FILLER* [[$filler getMaster] getName]]} {
      continue
    }
    foreach {x1 x2} $far_windows($row_y) {
      if {[$fbox xMax] > $x1 && [$fbox xMin] < $x2} {
        set gone($filler) 1
        lappend removed_fillers [$filler getName]
        $filler setDoNotTouch 0
        # Repair holds every start net; the filler's supply nets let go of it for a moment.
        foreach iterm [$filler getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net isDoNotTouch]} {
            set held_again([$net getName]) $net
            $net setDoNotTouch 0
          }
        }
        odb::dbInst_destroy $filler
        incr cleared
        break
      }
    }
  }
  foreach {name net} [array get held_again] {
    $net setDoNotTouch 1
  }
  set kept {}
  foreach inst $kept_insts {
    if {![info exists gone($inst)]} {
      lappend kept $inst
    }
  }
  set kept_insts $kept
  detailed_placement
  set still 0
  foreach {inst place} $far {
    lassign $place x0 y0
    lassign [$inst getLocation] x y
    set still [expr {max($still, abs($x - $x0) + abs($y - $y0))}]
  }
  puts "eco_lead: [expr {[llength $far] / 2}] cells moved over [format %.1f [expr {$far_reach / double($dbu)}]] um\
    in legalisation after repair; $cleared fillers beside them taken out, and legalised again they\
    moved at most [format %.1f [expr {$still / double($dbu)}]] um"
}
foreach inst $kept_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status_before($inst)
}
foreach net [concat $held_nets $clock_nets] {
  $net setDoNotTouch 0
}
foreach inst $clock_buffers {
  $inst setDoNotTouch 0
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
estimate_parasitics -placement
report_slack eco_lead_repaired
read_spef $kept_spef
file delete $kept_spef
report_slack eco_lead_mixed

# FILL
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# CHANGED NETS
set changed [changed_nets]
set channel [open $results/eco_lead_nets.txt w]
puts $channel [join $changed \n]
close $channel
set channel [open $results/eco_lead_fillers.txt w]
puts $channel [join [lsort $removed_fillers] \n]
close $channel
puts "eco_lead: [llength $changed] nets changed, [llength $new_nets] of them new"

write_def $results/7_placed.def
write_db $results/7_placed.odb
