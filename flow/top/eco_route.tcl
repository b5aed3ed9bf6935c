# Every net but the changed ones is a special net of the scratch DEF, which the router holds.
proc eco_fail {msg} {
  puts "eco_route: FAIL $msg"
  exit 1
}
foreach var {ECO_DEF ECO_NETS ECO_OUT ECO_DRC} {
  if {![info exists ::env($var)]} {
    eco_fail "$var is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] .. ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set t_start [clock milliseconds]

# LIBRARIES AND DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  set macro_lefs [split [string trim $::env(MACRO_LEFS)]]
} else {
  set macro_lefs {}
  foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    lappend macro_lefs $platform/lef/$name.lef
  }
  lappend macro_lefs $project/build/lane/bsd_lane.lef
}
foreach lef $macro_lefs {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set insts_before [llength [$block getInsts]]

# THE NETS
# The listed nets must be the only regular nets; each held net carries its shapes only.
set listed {}
set fh [open $::env(ECO_NETS)]
foreach line [split [read $fh] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  lappend listed $name
}
close $fh
# A name as the DEF writes it, or without its escapes (\[ \]).
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}
set listed_nets {}
foreach name $listed {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    eco_fail "listed net $name is not in the design"
  }
  if {[$net isSpecial]} {
    eco_fail "listed net $name is a special net in $::env(ECO_DEF)"
  }
  lappend listed_nets $net
}
set regular 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr held
  } else {
    incr regular
  }
}
if {$regular != [llength $listed_nets]} {
  eco_fail "$regular regular nets in $::env(ECO_DEF), [llength $listed_nets] listed: run the split first"
}

# The held nets keep their non-default rules, so that their spacing counts for new wires.
set ndr_file [expr {[info exists ::env(ECO_NDR)] ? $::env(ECO_NDR) : "$::env(ECO_DEF).ndr"}]
set ndr_count 0
set ndr_nets {}
if {[file exists $ndr_file]} {
  set fh [open $ndr_file]
  foreach line [split [read $fh] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lappend ndr_nets $line
    lassign $line name rule_name
    set net [find_net $block $name]
    set rule [$block findNonDefaultRule $rule_name]
    if {$net eq "NULL" || $rule eq "NULL"} {
      eco_fail "$ndr_file: net $name or rule $rule_name is not in the design"
    }
    $net setNonDefaultRule $rule
    incr ndr_count
  }
  close $fh
}
puts "eco_route: [llength $listed_nets] listed nets to route, $held special nets held\
  ($ndr_count of them with a non-default rule)"

# SPACING OF THE CLOCK TRUNKS AND TREE
# The router keeps a special net's own spacing rule away from new wires only as the layer's
# minimum: in the fourth layout new wires came closer than 64 nm to parts of 12 clock trunks.
# Each wire of a held net with a rule named in ECO_HALO_RULES gets a routing obstruction of its
# own, grown by the rule's spacing less the layer's, so that new wires keep the rule's spacing.
# An entry RULE:LAYER takes only the wires on LAYER and above. The tree's own rule (double spacing
# on every layer) gets none below M4: its wires on M2 and M3 run over the cells, and halos there
# walled off pins and left 6,713 violations in a trial. On M4 and above it gets them: in layout 12
# new wires beside the tree's upper nets took clknet_1_0_0__13509_ from 18.9 to 23.1 fF, a net that
# the ECO did not change, and old flops' clocks came 6 to 11 ps later than in release 1.0.
set halo_rules [expr {[info exists ::env(ECO_HALO_RULES)] ? $::env(ECO_HALO_RULES) : "clock_trunk CTS_NDR_0:M4"}]
array set halo_from {}
foreach entry $halo_rules {
  lassign [split $entry :] rule_name lowest
  set level 0
  if {$lowest ne ""} {
    set lowest_layer [[ord::get_db_tech] findLayer $lowest]
    if {$lowest_layer eq "NULL"} {
      eco_fail "ECO_HALO_RULES names the layer $lowest, which the technology does not have"
    }
    set level [$lowest_layer getRoutingLevel]
  }
  set halo_from($rule_name) $level
}
set halos 0
set halo_nets 0
foreach entry $ndr_nets {
  lassign $entry name rule_name
  if {![info exists halo_from($rule_name)]} {
    continue
  }
  incr halo_nets
  set net [find_net $block $name]
  set rule [$block findNonDefaultRule $rule_name]
  array unset grow
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra > 0 && [$layer getRoutingLevel] >= $halo_from($rule_name)} {
      set grow([$layer getName]) $extra
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {![info exists grow([$layer getName])]} {
        continue
      }
      set extra $grow([$layer getName])
      odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
      incr halos
    }
  }
}
puts "eco_route: $halos obstructions keep new wires at the spacing of $halo_nets held nets with the rules $halo_rules"
if {$halo_nets > 0 && $halos == 0} {
  eco_fail "$halo_nets held nets carry the rules $halo_rules, and no obstruction was made for their spacing"
}

# LAYERS
# As the top's route stage: signals and clocks on M2 to M7, trunks on M6 and M7.
set_routing_layers -signal M2-M7 -clock M2-M7
set trunk_nets {}
foreach net $listed_nets {
  if {[string match clk_*_trunk_* [$net getName]] || [$net getName] in {clk_a clk_b clk_scan}} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets]} {
  set_net_routing -layers M6-M7 [get_nets $trunk_nets]
}

# ROUTE
set drc_dir [file dirname [file normalize $::env(ECO_DRC)]]
global_route -congestion_report_file $drc_dir/eco_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DRC) -verbose 1 \
  -no_timing
write_def $::env(ECO_OUT)

# CHECKS
set failures {}
set violations 0
set unparsed 0
if {[file exists $::env(ECO_DRC)]} {
  set fh [open $::env(ECO_DRC)]
  set report [read $fh]
  close $fh
  set violations [regexp -all -line {^\s*violation type} $report]
  if {$violations == 0 && [string trim $report] ne ""} {
    set unparsed 1
    lappend failures "the DRC report $::env(ECO_DRC) is not empty, and holds no violation that this script reads"
  }
  # A trunk's obstruction covers the trunk itself and reaches its neighbours, which the router
  # reports as shorts and spacing faults between held nets and obstructions. Neither kind of
  # shape changes or stays in the spliced DEF, so such entries are taken out of the report (and
  # kept in a copy beside it); any entry that names a listed net or a cell stays.
  array set is_listed {}
  foreach net $listed_nets {
    set is_listed([$net getName]) 1
  }
  set kept {}
  set dropped 0
  set starts {}
  foreach range [regexp -all -inline -line -indices {^\s*violation type} $report] {
    lappend starts [lindex $range 0]
  }
  lappend starts [string length $report]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set entry [string range $report [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {![regexp -line {^\s*srcs:(.*)$} $entry -> sources]} {
      lappend failures "a violation in $::env(ECO_DRC) names no sources"
      lappend kept $entry
      continue
    }
    set artifact [string match *obstruction* $sources]
    foreach source $sources {
      if {[string match inst:* $source]} {
        set artifact 0
      } elseif {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {[info exists is_listed($name)] || [info exists is_listed([string map {\\ ""} $name])]} {
          set artifact 0
        }
      }
    }
    if {$artifact} {
      incr dropped
    } else {
      lappend kept $entry
    }
  }
  if {$dropped} {
    file copy -force $::env(ECO_DRC) $::env(ECO_DRC).all
    set fh [open $::env(ECO_DRC) w]
    puts -nonewline $fh [join $kept ""]
    close $fh
    set violations [llength $kept]
    puts "eco_route: $dropped violations between held nets and the trunk obstructions left out\
      (all in $::env(ECO_DRC).all)"
  }
}
if {$violations} {
  lappend failures "$violations router violations left ($::env(ECO_DRC))"
}
set unrouted {}
set single 0
foreach net $listed_nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    incr single
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] listed nets are not routed: [lrange $unrouted 0 19]"
}
set insts_after [llength [$block getInsts]]
if {$insts_after != $insts_before} {
  lappend failures "the router changed the cell count from $insts_before to $insts_after"
}
set regular_after 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular_after
  }
}
if {$regular_after != [llength $listed_nets]} {
  lappend failures "$regular_after regular nets after routing, [llength $listed_nets] listed"
}
set seconds [expr {([clock milliseconds] - $t_start) / 1000.0}]
puts "eco_route: [expr {[llength $listed_nets] - [llength $unrouted] - $single}] of\
  [llength $listed_nets] listed nets routed ($single with fewer than two pins),\
  $violations router violations, [format %.1f $seconds] s; wrote $::env(ECO_OUT)"
if {[llength $failures]} {
  foreach failure $failures {
    puts "eco_route: FAIL $failure"
  }
  exit 1
}
puts "eco_route: PASS"
