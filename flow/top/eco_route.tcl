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
if {[file exists $ndr_file]} {
  set fh [open $ndr_file]
  foreach line [split [read $fh] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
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
