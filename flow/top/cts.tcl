set input_stage 3_place
source [file join [file dirname [info script]] .. common setup.tcl]
source $project/flow/common/tree_scenes.tcl

set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_net {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "cts: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "cts: $inst_name/$pin drives nothing"
  }
  return $net
}

proc location_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# TREE ROOTS
# The core tree starts at the OR gate of the top's clock mux, and the FIFO
# sides start at their test muxes. The port nets of clk_a, clk_b and clk_scan
# are the trunks that feed the nine muxes.
set core_root [driver_net u_clock_mux.u_clock_or Y]
set fe_root [driver_net u_fe_clock_mux.u_clock_select Y]
set dm_root [driver_net u_dm_clock_mux.u_clock_select Y]
set trunk_ports {clk_a clk_b clk_scan}
lassign [location_um [$block findInst u_clock_mux.u_clock_or]] mux_x mux_y
puts "cts: top clock mux at ([format %.1f $mux_x], [format %.1f $mux_y]) um"

# MUX CELLS
# The top's mux gates and OR gate are taken to SLVT, which their share of the
# insertion delay counts on.
foreach {name master} {u_clock_mux.u_gate_a.u_icg ICGx1_ASAP7_75t_SL u_clock_mux.u_gate_b.u_icg ICGx1_ASAP7_75t_SL
  u_clock_mux.u_gate_scan.u_icg ICGx1_ASAP7_75t_SL u_clock_mux.u_clock_or OR3x2_ASAP7_75t_SL} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cts: no mux cell $name"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# CLOCK PORT BUFFERS
# Placement repair buffered clk_scan as data, since the functional modes hold
# it at 0. Those buffers are taken out so that the trunk is built as a clock.
proc port_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_buffers [$output getNet]]
        }
      }
    }
  }
  return $found
}
foreach port [concat $trunk_ports clk_fe clk_dm] {
  set buffers [port_buffers [[$block findBTerm $port] getNet]]
  if {$buffers ne {}} {
    remove_buffers {*}$buffers
    puts "cts: [llength $buffers] buffers taken off $port"
  }
}

# FIFO TEST MUXES
# Each test mux is moved to the centre of its registers, so that its tree
# starts there and the port wire is buffered as part of the tree.
foreach {mux root} [list u_fe_clock_mux $fe_root u_dm_clock_mux $dm_root] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [location_um [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set x [expr {round($sum_x / $count * $dbu)}]
  set y [expr {round($sum_y / $count * $dbu)}]
  foreach inst [$block getInsts] {
    if {[string match $mux.* [$inst getName]]} {
      $inst setLocation $x $y
    }
  }
  puts "cts: $mux moved to the centre of its $count sinks ([format %.1f [expr {$x / double($dbu)}]],\
    [format %.1f [expr {$y / double($dbu)}]]) um"
}
detailed_placement

# SRAM CLOCK PINS
# The SRAM clock pins are taken off before the tree is built, so that the
# tree builder does not give the macros a tree of their own, clocked apart
# from the registers. They are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off their trees"

# TOP TREES
# The core tree starts at the mux's OR gate and the FIFO trees at their test
# muxes. LVT buffers keep the insertion short.
estimate_parasitics -placement
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
if {![info exists ::env(CTS_ARGS)]} {
  error "cts: CTS_ARGS is not set"
}
set tree_nets [list [$core_root getName] [$fe_root getName] [$dm_root getName]]
foreach port {clk_fe clk_dm} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers {*}$::env(CTS_ARGS)

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# net above the leaf of its tree whose driver is nearest, so that it is
# clocked with the registers and no leaf carries the long wire to a macro.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set registers 1
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location_um [$iterm getInst]]
    }
  }
  error "cts: net [$net getName] has no driver"
}
array set leaves {}
foreach root [list $core_root $fe_root $dm_root] {
  set leaves([$root getName]) [leaf_nets $root]
}
foreach entry $sram_pins {
  lassign $entry iterm root_name
  if {![info exists leaves($root_name)] || $leaves($root_name) eq {}} {
    error "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] was on $root_name, which has no leaf nets"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best {}
  set best_distance 1e9
  foreach leaf $leaves($root_name) {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_driver {}
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  $iterm connect $feed
  set name "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $name] -location [list $pin_x $pin_y] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  puts "cts: $name on its own buffer from [$feed getName], whose leaf driver is\
    [format %.1f $best_distance] um away"
}
detailed_placement

# TRUNKS
# clk_a, clk_b and clk_scan each get the same trunk, built by hand. It runs
# up the spine centre on M7 with a repeater in the south band and in the
# bands of rows 0 and 1, which sit above the banks. From there a centre
# buffer in the mux channel feeds a south and a north split, and each split
# feeds the taps of two rows, which drive the lane pins on both sides. Every
# lane pin is five buffers from the centre, over wires of equal length, so
# the lanes of all rows arrive together. The top's mux takes its own branch
# from the row 1 repeater and is delayed to the lanes' register arrival
# below.
set spine_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0 / $dbu}]
set bank_a [[$block findInst u_buf1_bank_a.u_macro] getBBox]
set bank_b [[$block findInst u_buf1_bank_b.u_macro] getBBox]
set channel_x [expr {([$bank_a xMax] + [$bank_b xMin]) / 2.0 / $dbu}]
set trunk_buffer BUFx16f_ASAP7_75t_L

proc pin_y {inst_name pin} {
  set box [[[$::block findInst $inst_name] findITerm $pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc trunk_buffer {loads x y name} {
  set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  return [get_full_name $buffer]
}

# The mux cells are dont_touch, which would stop the buffers in front of
# them. The mark is lifted while the trunks and delays are built.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^u_(fe_|dm_)?clock_mux\.} [$inst getName]]} {
    lappend held_cells $inst
    $inst setDoNotTouch 0
  }
}

array set trunk_mux_tap {}
array set trunk_centre {}
foreach {port shift} {clk_a -4.0 clk_b 0.0 clk_scan 4.0} {
  set row_y {}
  for {set row 0} {$row < 4} {incr row} {
    lappend row_y [pin_y u_lane[expr {2 * $row}] $port]
  }
  set tap_x [expr {$spine_x + $shift}]
  set split_x [expr {$channel_x + $shift / 2}]

  set taps {}
  for {set row 0} {$row < 4} {incr row} {
    lappend taps [trunk_buffer [get_pins "u_lane[expr {2 * $row}]/$port u_lane[expr {2 * $row + 1}]/$port"] \
      $tap_x [lindex $row_y $row] ${port}_trunk_row$row]
  }
  set south_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]
  set north_y [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]
  set south [trunk_buffer [get_pins "[lindex $taps 0]/A [lindex $taps 1]/A"] $split_x $south_y ${port}_trunk_south]
  set north [trunk_buffer [get_pins "[lindex $taps 2]/A [lindex $taps 3]/A"] $split_x $north_y ${port}_trunk_north]
  set centre [trunk_buffer [get_pins "$south/A $north/A"] $split_x [expr {($south_y + $north_y) / 2}] \
    ${port}_trunk_centre]

  # The mux pins near the top's mux get their own branch. A load far from it
  # (the demodulator side's test mux on clk_scan) joins that branch through
  # two repeaters, so that its delay follows the core tree's over corners.
  set mux_loads {}
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq $centre} {
      continue
    }
    set pin [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    lassign [location_um [$iterm getInst]] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) >= 100.0} {
      set far [trunk_buffer $pin $x $y ${port}_trunk_far]
      set pin [get_pins [trunk_buffer [get_pins $far/A] $mux_x [expr {($mux_y + $y) / 2}] ${port}_trunk_far]/A]
    }
    lappend mux_loads $pin
  }
  set mux_tap [trunk_buffer $mux_loads [expr {$mux_x - 2.0}] [expr {$mux_y + 2.0 + $shift}] ${port}_trunk_mux]
  set trunk_mux_tap($port) $mux_tap
  set trunk_centre($port) $centre
  set row1 [trunk_buffer [get_pins "$centre/A $mux_tap/A"] [expr {$tap_x - 8.0}] [lindex $row_y 1] ${port}_trunk_up1]
  set row0 [trunk_buffer [get_pins "$row1/A"] [expr {$tap_x - 8.0}] [lindex $row_y 0] ${port}_trunk_up0]
  set base [trunk_buffer [get_pins "$row0/A"] $tap_x 3.0 ${port}_trunk_base]
  puts "cts: $port trunk built with its centre at ([format %.1f $split_x], [format %.1f [expr {($south_y + $north_y) / 2}]]) um\
    and [llength $mux_loads] mux pins on its own branch"
}

# TRUNK ROUTING
# The trunk nets, from the ports to the lane pins and to the mux branch, are
# routed on M6 and M7 at the default width and double spacing, the same for
# every trunk. The kit's width table has no double width on these layers,
# and the router writes such a rule at the default width as taper.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach port {clk_a clk_b clk_scan} {
  set names {}
  foreach net [$block getNets] {
    if {[string match ${port}_trunk_* [$net getName]] || [$net getName] eq [[[$block findBTerm $port] getNet] getName]} {
      lappend names [$net getName]
    }
  }
  foreach name $names {
    assign_ndr -ndr clock_trunk -net $name
  }
  set_net_routing -layers M6-M7 [get_nets $names]
  puts "cts: $port trunk has [llength $names] nets on M6 and M7 at double spacing"
}
detailed_placement

# CLOCK ARRIVALS
# Arrivals are read late, with the late derate, in one scene at a time. A
# tenth of the registers of a tree stands for all of them.
proc late_arrival {pin scene clock} {
  tee -quiet -variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "cts: no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return $late
}
proc register_arrivals {root scene clock} {
  set arrivals {}
  set count 0
  foreach leaf [leaf_nets $root] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [incr count] % 10 != 1} {
        continue
      }
      set pin [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/CLK"]
      lappend arrivals [late_arrival $pin $scene $clock]
    }
  }
  return $arrivals
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc span {name values} {
  return "$name [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps\
    (mean [format %.1f [mean $values]])"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LANE BALANCE
# The lanes' register arrivals are their pin arrivals plus their own tree,
# which their timing view gives as the clock tree path of each clock pin.
proc lane_tree_delay {port} {
  set channel [open $::lane_views/bsd_lane_SS.lib]
  set text [read $channel]
  close $channel
  if {![regexp "pin\\(\"?$port\"?\\)\[^\\n\]*\\n(.*?)\\n    pin\\(" $text -> body] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $body -> value]} {
    error "cts: no clock tree path for $port in the lane view"
  }
  return $value
}
# CLOCK PADDING
# A chain of small buffers in front of a clock pin delays it until the
# measured lag falls under 15 ps. Buffers go in by at most four at a time,
# at the mean step seen so far, so that the chain does not overshoot.
set delay_buffer BUFx2_ASAP7_75t_L
proc pad_clock {pin name lag_script} {
  lassign [location_um [$::block findInst [get_full_name [$pin instance]]]] x y
  set added 0
  set start [uplevel #0 $lag_script]
  set lag $start
  set step 20.0
  while {$lag >= 15.0 && $added < 40} {
    set count [expr {max(1, min(4, int($lag / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::delay_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name $name -net_name $name
      incr added
    }
    estimate_parasitics -placement
    set lag [uplevel #0 $lag_script]
    set step [expr {max(5.0, ($start - $lag) / $added)}]
  }
  return [list $added $lag]
}

# The trunks are built alike, so the lanes and the top's registers differ
# only by the top's tree against the lanes' own. The earlier side is padded.
proc lane_lag {port mode} {
  set top [register_arrivals $::core_root ss_$mode $port]
  set internal [expr {1.05 * [lane_tree_delay $port]}]
  set lanes {}
  for {set index 0} {$index < 8} {incr index} {
    lappend lanes [expr {[late_arrival [get_pins u_lane$index/$port] ss_$mode $port] + $internal}]
  }
  puts "cts: $mode [span {top registers} $top], [span {lane registers} $lanes]"
  return [expr {[mean $lanes] - [mean $top]}]
}
foreach {port mode} {clk_a func_a clk_b func_b} {
  lassign [pad_clock [get_pins $trunk_mux_tap($port)/A] ${port}_mux_delay [list lane_lag $port $mode]] added lag
  if {$lag < -15.0} {
    lassign [pad_clock [get_pins $trunk_centre($port)/A] ${port}_lane_delay \
      [list expr "-\[lane_lag $port $mode\]"]] added lag
    set lag [expr {-$lag}]
  }
  puts "cts: $mode lanes' registers [format %.1f $lag] ps after the top's, with $added delay buffers"
  # A larger offset stops the stage, since then the layout has changed.
  if {abs($lag) > 50.0} {
    error "cts: in $mode the lanes' registers are clocked [format %.1f $lag] ps after the top's"
  }
}

# SHIFT BALANCE
# In shift the FIFO sides run on clk_scan through their test muxes, which
# come before the top's mux and tree. Each scan input is delayed by a chain
# of buffers until its registers meet the core's, on the mean of both
# corners, so that the shift paths between the domains and the stream ports,
# which count from the mean arrival of all clk_scan registers, need little
# hold padding.
proc shift_lag {root} {
  set lags {}
  foreach scene {ss_scan_shift ff_scan_shift} {
    lappend lags [expr {[mean [register_arrivals $::core_root $scene clk_scan]] - [mean [register_arrivals $root $scene clk_scan]]}]
  }
  return [mean $lags]
}
foreach {mux root} [list u_fe_clock_mux $fe_root u_dm_clock_mux $dm_root] {
  lassign [pad_clock [get_pins $mux.u_clock_select/B1] ${mux}_shift_delay [list shift_lag $root]] added lag
  puts "cts: $mux scan input delayed by $added buffers, its registers [format %.1f $lag] ps ahead of the core's in shift,\
    mean of both corners"
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}

# The trunks and the delay chains are dont_touch from here on, since repair
# on global routes takes their long nets for data and buffers them.
set held_nets 0
foreach net [$block getNets] {
  if {[regexp {^clk_(a|b|scan)$|_trunk_|_(mux|lane|shift)_delay} [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "cts: $held_nets trunk and delay nets held"

foreach inst [$block getInsts] {
  if {[regexp {_(shift|mux|lane)_delay} [$inst getName]]} {
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  }
}

# The trunk buffers stay where they were placed, since legalization after
# later repairs had moved one centre buffer 38 um.
set held_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^clk_(a|b|scan)_trunk_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    $inst setPlacementStatus FIRM
    incr held_buffers
  }
}
puts "cts: $held_buffers trunk buffers held in place"
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
estimate_parasitics -placement
source $project/flow/common/tree_constraints.tcl

# PORT BUFFERS
# Every port that meets logic directly gets a buffer of its own, and
# dont_touch keeps the repairs from taking it out again. The clock ports
# stay on their trees.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk_a clk_b clk_scan clk_fe clk_dm} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set port [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "cts: $port_buffers ports get a buffer"

# BANK SELECT TREES
# Placement repair grew the fanout of each bank select register into a
# tangle of about 35 buffers in series, which cost the buffer read path some
# 300 ps. Those buffers are taken out, and repair_design builds the fanout
# again from the loads' places.
proc buffer_tree {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend found [$inst getName]
      lappend found {*}[buffer_tree [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set select_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_buf\d\.data_bank\\?\[} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  lappend select_buffers {*}[buffer_tree $net]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match INV* [[$load getMaster] getName]]} {
      lappend select_buffers {*}[buffer_tree [[$load findITerm Y] getNet]]
    }
  }
}
if {$select_buffers ne {}} {
  remove_buffers {*}$select_buffers
}
puts "cts: [llength $select_buffers] buffers taken off the bank selects"

# REPAIR
# Setup is repaired at the slow corner and hold at both corners, in every
# mode. The 10 ps of hold margin covers the routing to come.
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
foreach mode $modes {
  report_checks -scene ss_$mode -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $reports/4_cts_${mode}_setup.rpt
  report_checks -scene ff_$mode -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $reports/4_cts_${mode}_hold.rpt
  puts "cts: $mode setup [format %.1f [worst_slack -max -scene ss_$mode]] ps,\
    [format %.1f [total_negative_slack -max -scene ss_$mode]] ps total at the slow corner,\
    hold [format %.1f [worst_slack -min -scene ff_$mode]] ps at the fast corner"
}
foreach mode {func_a func_b} {
  report_clock_latency -scenes ss_$mode -include_internal_latency > $reports/4_cts_${mode}_latency.rpt
  report_clock_skew -scenes ss_$mode -setup -include_internal_latency > $reports/4_cts_${mode}_skew.rpt
}
report_design_area
report_cts -out_file $reports/4_cts_tree.rpt
report_design_area > $reports/4_cts_area.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
