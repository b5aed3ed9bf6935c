set_thread_count 2

proc fail {message} {
  puts "report_trunks: FAIL $message"
  exit 1
}

# INPUTS
foreach variable {FLOW_HOME TRUNK_DEF LANE_ABSTRACT REPORTS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(TRUNK_DEF) $::env(LANE_ABSTRACT)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set ports {clk_a clk_b clk_scan}
if {[info exists ::env(TRUNK_PORTS)]} {
  set ports $::env(TRUNK_PORTS)
}
file mkdir $::env(REPORTS)
set report_file [file join $::env(REPORTS) clock_trunks.rpt]

# LAYOUT
# The flow's databases have a newer schema than OpenROAD reads, so the
# routed top is read from its DEF with the abstracts that the flow used.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$name.lef
}
read_lef $::env(LANE_ABSTRACT)
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(TRUNK_DEF) holds no design"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
  fail "$::env(TRUNK_DEF) has $dbu units a micron, and the figures in nm take 1000"
}

# TRUNK NETS
# The clock stage names each trunk buffer's net after its port and its place
# in the trunk. The far buffers exist only where a mux pin is far from the
# top's mux, so they may be missing.
set roles {base up0 up1 centre south north row0 row1 row2 row3 mux}
set trunk_nets {}
if {[info exists ::env(TRUNK_NETS)]} {
  foreach name $::env(TRUNK_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      fail "no net $name in $::env(TRUNK_DEF)"
    }
    lappend trunk_nets [list named $name]
  }
} else {
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no port $port in $::env(TRUNK_DEF)"
    }
    if {[$bterm getNet] eq "NULL"} {
      fail "port $port drives no net"
    }
    lappend trunk_nets [list $port [[$bterm getNet] getName]]
    array unset found
    foreach net [$block getNets] {
      foreach role [concat $roles far] {
        if {[regexp "^${port}_trunk_$role\[0-9\]*$" [$net getName]]} {
          lappend found($role) [$net getName]
        }
      }
    }
    foreach role $roles {
      if {![info exists found($role)]} {
        fail "no net of the $role buffer of the $port trunk (${port}_trunk_$role)"
      }
      if {[llength $found($role)] > 1} {
        fail "[llength $found($role)] nets for the $role buffer of the $port trunk: $found($role)"
      }
    }
    foreach role [concat $roles far] {
      if {[info exists found($role)]} {
        foreach name $found($role) {
          lappend trunk_nets [list $port $name]
        }
      }
    }
  }
}

# Nets that took the trunks' rule from a buffer put in front of a trunk pin
# (the delay chains to the muxes) are reported after the trunks.
set trunk_rules {}
foreach entry $trunk_nets {
  set rule [[$block findNet [lindex $entry 1]] getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ni $trunk_rules} {
    lappend trunk_rules [$rule getName]
  }
}
set named_nets {}
foreach entry $trunk_nets {
  lappend named_nets [lindex $entry 1]
}
if {![info exists ::env(TRUNK_NETS)]} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] in $trunk_rules && [$net getName] ni $named_nets} {
      lappend trunk_nets [list "rule only" [$net getName]]
    }
  }
}

# TRUNK WIRES
# Each wire segment gives its layer, its width (the short side) and its
# length (the long side less the half width that each end extends). A path
# that the router wrote as TAPER carries no rule, whatever the net's rule
# says. Vias and the router's patches are not counted.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
array set segments {}
array set net_layers {}
set trunk_layers {}
foreach entry $trunk_nets {
  set name [lindex $entry 1]
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no routed wire"
  }
  set total 0
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    set under_rule [expr {[$path cget -rule] ne "NULL"}]
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$path_shape cget -layer] getName]
      set x_size [expr {[$shape xMax] - [$shape xMin]}]
      set y_size [expr {[$shape yMax] - [$shape yMin]}]
      set width [expr {min($x_size, $y_size)}]
      set length [expr {max($x_size, $y_size) - $width}]
      lappend segments($name,$layer) [list $width $length $under_rule [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax] [expr {$x_size >= $y_size}]]
      if {$layer ni $trunk_layers} {
        lappend trunk_layers $layer
      }
      if {$layer ni [expr {[info exists net_layers($name)] ? $net_layers($name) : {}}]} {
        lappend net_layers($name) $layer
      }
      incr total $length
    }
  }
  if {$total == 0} {
    fail "net $name has no wire segment"
  }
}

# NEIGHBOURS
# Every shape of another net or of the power grid on a trunk layer within
# 2 um of a trunk segment is a neighbour. Buckets of 2 um keep the search
# near the trunks.
set search [expr {2 * $dbu}]
set bucket [expr {2 * $dbu}]
array set marked {}
foreach key [array names segments] {
  set layer [lindex [split $key ,] 1]
  foreach segment $segments($key) {
    lassign [lrange $segment 3 6] x_low y_low x_high y_high
    for {set i [expr {($x_low - $search) / $bucket}]} {$i <= ($x_high + $search) / $bucket} {incr i} {
      for {set j [expr {($y_low - $search) / $bucket}]} {$j <= ($y_high + $search) / $bucket} {incr j} {
        set marked($layer,$i,$j) 1
      }
    }
  }
}

set neighbour_shapes {}
array set bucket_shapes {}
proc add_neighbour {owner layer x_low y_low x_high y_high} {
  if {$layer ni $::trunk_layers} {
    return
  }
  set buckets {}
  for {set i [expr {$x_low / $::bucket}]} {$i <= $x_high / $::bucket} {incr i} {
    for {set j [expr {$y_low / $::bucket}]} {$j <= $y_high / $::bucket} {incr j} {
      if {[info exists ::marked($layer,$i,$j)]} {
        lappend buckets $layer,$i,$j
      }
    }
  }
  if {$buckets eq {}} {
    return
  }
  set index [llength $::neighbour_shapes]
  lappend ::neighbour_shapes [list $owner $x_low $y_low $x_high $y_high]
  foreach key $buckets {
    lappend ::bucket_shapes($key) $index
  }
}
proc add_via {owner via x y} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      add_neighbour $owner [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

foreach net [$block getNets] {
  set owner [$net getName]
  if {[$net isSpecial]} {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          add_via $owner $via $x $y
        } else {
          add_neighbour $owner [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        add_via $owner $via [$point x] [$point y]
      } else {
        add_neighbour $owner [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# SPACING
# The nearest edge of any neighbour gives the minimum. The typical gap is
# the median over points every 0.1 um along the trunk of the nearest
# neighbour beside it, and a point with none within 2 um counts as open.
set step [expr {$dbu / 10}]
array set gaps {}
array set minimum {}
array set short_count {}
foreach key [array names segments] {
  lassign [split $key ,] name layer
  set minimum($key) {}
  set short_count($key) 0
  set gaps($key) {}
  foreach segment $segments($key) {
    lassign $segment width length under_rule x_low y_low x_high y_high horizontal
    set start [expr {($horizontal ? $x_low : $y_low) + $width / 2}]
    set points [expr {$length / $step + 1}]
    set nearest [lrepeat $points $search]
    set candidates [dict create]
    for {set i [expr {($x_low - $search) / $bucket}]} {$i <= ($x_high + $search) / $bucket} {incr i} {
      for {set j [expr {($y_low - $search) / $bucket}]} {$j <= ($y_high + $search) / $bucket} {incr j} {
        if {[info exists bucket_shapes($layer,$i,$j)]} {
          foreach index $bucket_shapes($layer,$i,$j) {
            dict set candidates $index 1
          }
        }
      }
    }
    foreach index [dict keys $candidates] {
      lassign [lindex $neighbour_shapes $index] owner other_x_low other_y_low other_x_high other_y_high
      if {$owner eq $name} {
        continue
      }
      set dx [expr {max(0, $other_x_low - $x_high, $x_low - $other_x_high)}]
      set dy [expr {max(0, $other_y_low - $y_high, $y_low - $other_y_high)}]
      set distance [expr {round(hypot($dx, $dy))}]
      if {$distance == 0} {
        incr short_count($key)
      }
      if {$minimum($key) eq {} || $distance < [lindex $minimum($key) 0]} {
        set minimum($key) [list $distance $owner]
      }
      if {$horizontal} {
        lassign [list $other_x_low $other_x_high $dy] other_low other_high gap
      } else {
        lassign [list $other_y_low $other_y_high $dx] other_low other_high gap
      }
      if {$gap >= $search} {
        continue
      }
      set first [expr {max(0, int(ceil(($other_low - $start) / double($step))))}]
      set last [expr {min($points - 1, int(floor(($other_high - $start) / double($step))))}]
      for {set k $first} {$k <= $last} {incr k} {
        if {$gap < [lindex $nearest $k]} {
          lset nearest $k $gap
        }
      }
    }
    lappend gaps($key) {*}$nearest
  }
}

# REPORT
proc layer_rule {net_name layer_name} {
  set rule [[$::block findNet $net_name] getNonDefaultRule]
  if {$rule eq "NULL"} {
    return {none 0 0}
  }
  set layer_rule [$rule getLayerRule [$::tech findLayer $layer_name]]
  if {$layer_rule eq "NULL"} {
    return [list [$rule getName] 0 0]
  }
  return [list [$rule getName] [$layer_rule getWidth] [$layer_rule getSpacing]]
}
proc widths_text {lengths} {
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  set parts {}
  foreach width [lsort -integer [dict keys $lengths]] {
    lappend parts "$width ([format %.0f [expr {100.0 * [dict get $lengths $width] / max($total, 1)}]]%)"
  }
  return [join $parts ", "]
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc gap_text {gap} {
  if {$gap >= $::search} {
    return "open"
  }
  return $gap
}
# Figures of one group of nets on one layer: length, widths, share under
# the rule, minimum and typical gap, and share closer than the rule's spacing.
proc layer_figures {names layer} {
  set length 0
  set ruled 0
  set lengths [dict create]
  set all_gaps {}
  set least {}
  set shorts 0
  lassign [layer_rule [lindex $names 0] $layer] rule rule_width rule_spacing
  foreach name $names {
    if {![info exists ::segments($name,$layer)]} {
      continue
    }
    foreach segment $::segments($name,$layer) {
      lassign $segment width segment_length under_rule
      incr length $segment_length
      dict incr lengths $width $segment_length
      if {$under_rule} {
        incr ruled $segment_length
      }
    }
    lappend all_gaps {*}$::gaps($name,$layer)
    if {$::minimum($name,$layer) ne {} && ($least eq {} || [lindex $::minimum($name,$layer) 0] < [lindex $least 0])} {
      set least $::minimum($name,$layer)
    }
    incr shorts $::short_count($name,$layer)
  }
  set close "-"
  if {$rule_spacing > 0 && $all_gaps ne {}} {
    set count 0
    foreach gap $all_gaps {
      if {$gap < $rule_spacing} {
        incr count
      }
    }
    set close [format %.0f%% [expr {100.0 * $count / [llength $all_gaps]}]]
  }
  set least_text [expr {$least eq {} ? "open" : [gap_text [lindex $least 0]]}]
  set rule_text [expr {$rule eq "none" ? "none" : "$rule ($rule_width/[expr {$rule_spacing > 0 ? $rule_spacing : "-"}])"}]
  return [list [format %.1f [expr {$length / double($::dbu)}]] [widths_text $lengths] $rule_text \
    [format %.0f%% [expr {100.0 * $ruled / max($length, 1)}]] $least_text \
    [expr {$all_gaps eq {} ? "open" : [gap_text [median $all_gaps]]}] $close $shorts [lindex $least 1]]
}

set channel [open $report_file w]
puts $channel "Clock trunks of $::env(TRUNK_DEF)"
puts $channel "Lengths in um, widths and gaps in nm, rule as width/spacing in nm. Gaps are edge to edge on the same layer,"
puts $channel "against other nets' wires and vias and the power grid. Open is no neighbour within 2 um."
puts $channel ""
puts $channel "LAYERS"
foreach layer [lsort $trunk_layers] {
  set tech_layer [$tech findLayer $layer]
  set text "$layer default width [$tech_layer getWidth] nm, minimum spacing [$tech_layer getSpacing] nm, pitch [$tech_layer getPitch] nm"
  foreach rule_name $trunk_rules {
    set layer_rule [[$block findNonDefaultRule $rule_name] getLayerRule $tech_layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$tech_layer getWidth]} {
      append text ", spacing beside a $rule_name wire ([$layer_rule getWidth] nm) [$tech_layer getSpacing [$layer_rule getWidth]] nm"
    }
  }
  puts $channel $text
  puts "report_trunks: $text"
}
puts $channel ""
set header [format "%-10s %-34s %-5s %9s  %-22s %-22s %6s %5s %7s %9s %6s" group net layer length widths rule \
  "ruled" min typical "<rule sp" shorts]
puts $channel "NETS"
puts $channel $header
foreach entry $trunk_nets {
  lassign $entry group name
  foreach layer [lsort $net_layers($name)] {
    lassign [layer_figures [list $name] $layer] length widths rule ruled least typical close shorts nearest
    puts $channel [format "%-10s %-34s %-5s %9s  %-22s %-22s %6s %5s %7s %9s %6s  %s" $group $name $layer $length $widths \
      $rule $ruled $least $typical $close $shorts $nearest]
  }
}

# Each trunk and the rule-only nets are summed by layer.
puts $channel ""
puts $channel "GROUPS"
puts $channel $header
set groups {}
foreach entry $trunk_nets {
  if {[lindex $entry 0] ni $groups} {
    lappend groups [lindex $entry 0]
  }
}
foreach group $groups {
  set names {}
  set layers {}
  foreach entry $trunk_nets {
    if {[lindex $entry 0] eq $group} {
      lappend names [lindex $entry 1]
      foreach layer $net_layers([lindex $entry 1]) {
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  foreach layer [lsort $layers] {
    lassign [layer_figures $names $layer] length widths rule ruled least typical close shorts
    set line [format "%-10s %-34s %-5s %9s  %-22s %-22s %6s %5s %7s %9s %6s" $group "[llength $names] nets" $layer \
      $length $widths $rule $ruled $least $typical $close $shorts]
    puts $channel $line
    puts "report_trunks: $group [llength $names] nets on $layer, $length um, widths $widths, rule $rule on $ruled,\
      gap min $least typical $typical nm, $close closer than the rule's spacing, $shorts shorts"
  }
}
close $channel

# VERDICT
# The figures cover the named trunks on the layers where their rule asks
# more than the default. A wire is under the rule where its path is not
# TAPER, and at the rule's width where it is at least that wide.
set trunk_length 0
array set ruled_layers {}
array set asked_length {}
array set under_length {}
array set wide_length {}
array set close_points {}
array set all_points {}
foreach entry $trunk_nets {
  lassign $entry group name
  if {$group eq "rule only"} {
    continue
  }
  foreach layer $net_layers($name) {
    lassign [layer_rule $name $layer] rule rule_width rule_spacing
    set default_width [[$tech findLayer $layer] getWidth]
    set widened [expr {$rule_width > $default_width}]
    foreach segment $segments($name,$layer) {
      lassign $segment width length under_rule
      incr trunk_length $length
      if {!$widened && $rule_spacing == 0} {
        continue
      }
      if {![info exists asked_length($rule)]} {
        lassign {0 0 0 0 0} asked_length($rule) under_length($rule) wide_length($rule) close_points($rule) all_points($rule)
      }
      if {$layer ni [expr {[info exists ruled_layers($rule)] ? $ruled_layers($rule) : {}}]} {
        lappend ruled_layers($rule) $layer
      }
      incr asked_length($rule) $length
      if {$under_rule} {
        incr under_length($rule) $length
      }
      if {!$widened || $width >= $rule_width} {
        incr wide_length($rule) $length
      }
    }
    if {$rule_spacing > 0} {
      foreach gap $gaps($name,$layer) {
        incr all_points($rule)
        if {$gap < $rule_spacing} {
          incr close_points($rule)
        }
      }
    }
  }
}
proc share {part whole} {
  return "[format %.1f [expr {$part / double($::dbu)}]] um ([format %.1f [expr {100.0 * $part / max($whole, 1)}]]%)"
}
set trunk_count [llength [lsearch -all -not -index 0 $trunk_nets "rule only"]]
puts "report_trunks: [llength $trunk_nets] nets read, $trunk_count of them trunk nets with\
  [format %.1f [expr {$trunk_length / double($dbu)}]] um of wire"
if {[array names asked_length] eq {}} {
  puts "report_trunks: no trunk net carries a rule that asks more than the default width or spacing"
}
foreach rule [lsort [array names asked_length]] {
  set layer [lindex $ruled_layers($rule) 0]
  set rule_layer [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
  set text "report_trunks: rule $rule ([$rule_layer getWidth] nm wide, [$rule_layer getSpacing] nm apart)\
    covers [format %.1f [expr {$asked_length($rule) / double($dbu)}]] um on [lsort $ruled_layers($rule)], under the rule\
    [share $under_length($rule) $asked_length($rule)], at its width [share $wide_length($rule) $asked_length($rule)]"
  if {$all_points($rule) > 0} {
    append text ", closer than its spacing on [format %.1f [expr {100.0 * $close_points($rule) / $all_points($rule)}]]% of the length"
  }
  puts $text
}
puts "report_trunks: table in $report_file"
