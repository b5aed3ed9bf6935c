source [file join [file dirname [info script]] .. common setup.tcl]

# SCAN FLOPS
source $project/flow/common/scan.tcl

# CLOCK MUX CELLS IN SLVT
# The mux's clock gates and OR gate take SLVT cells, which keep the mux within
# its share of the insertion delay. Synthesis and repair are kept off SLVT, so
# the cells are swapped here and kept from resizing.
set mux_cells [concat [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" u_clock_mux.*] \
  [get_cells -filter "ref_name == OR3x1_ASAP7_75t_R" u_clock_mux.*]]
if {[llength $mux_cells] != 4} {
  error "floorplan: expected three clock gates and an OR gate in u_clock_mux, found [llength $mux_cells]"
}
foreach cell $mux_cells {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    error "floorplan: no instance [get_full_name $cell] in the database"
  }
  $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_SL} [[$inst getMaster] getName]]]
}
set_dont_touch $mux_cells
set logic_cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts [format "floorplan: %d of %d cells in SLVT, %.1f%%" $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}]]

# MACROS BY NAME
# Lanes, banks, replica tables and replay register files are found by their
# cell and numbered from their instance names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set lane {}
array set bank {}
array set replica {}
set replay_files {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    bsd_lane {
      if {![regexp {^u_lane(\d+)$} $name -> index]} {
        error "floorplan: lane $name has no number"
      }
      set lane($index) $name
    }
    fakeram7_256x256 {
      if {![regexp {^u_buf(\d+)_bank_([abc])\.} $name -> subband letter]} {
        error "floorplan: bank $name has no subband and letter"
      }
      set bank($subband,[string map {a 0 b 1 c 2} $letter]) $name
    }
    fakeram_256x64 {
      if {![regexp {^u_rep(\d+)\.} $name -> subband]} {
        error "floorplan: replica table $name has no subband"
      }
      set replica($subband) $name
    }
    fakeregfile_64x64 {
      lappend replay_files $name
    }
  }
}
if {[array size lane] != 8 || [array size bank] != 12 || [array size replica] != 4 || [llength $replay_files] != 2} {
  error "floorplan: found [array size lane] lanes, [array size bank] banks, [array size replica] replica tables\
    and [llength $replay_files] replay register files"
}
set replay_files [lsort $replay_files]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}
lassign [master_size bsd_lane] lane_width lane_height
lassign [master_size fakeram7_256x256] bank_width bank_height
lassign [master_size fakeram_256x64] replica_width replica_height
lassign [master_size fakeregfile_64x64] file_width file_height

# DIE
proc snap {value step {rounding round}} {
  set steps [expr {$value / $step}]
  switch $rounding {
    down {set steps [expr {floor($steps + 1e-6)}]}
    up {set steps [expr {ceil($steps - 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  return [expr {$step * $steps}]
}
# West lane, channel, banks A and B across the mux channel, bank C, channel
# and east lane make a row. Bank C keeps whatever the first-cut width of
# 228 um leaves between it and bank B, and the die is widened where that
# would be under 1 um.
set channel 8.0
set south_band 40.0
set row_height 130.0
set bank_base 2.0                              ;# bank foot above the row base
set row_width [expr {2 * ($lane_width + $channel) + 3 * $bank_width + $channel + 1.0}]
set die_width [snap [expr {max(228.0, $row_width)}] 0.432 up]   ;# sites and M5 tracks
set die_height [snap 570.0 2.16]               ;# rows and M4 tracks
if {$south_band + 4 * $row_height > $die_height} {
  error "floorplan: the rows do not fit a $die_height um die"
}
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# SPINE ROWS
# Row s holds subband s. The east lane is mirrored so that its pins face the
# spine. Banks A and B face each other across the mux channel and bank C
# faces the east lane. The replica table stands on bank C with its pins
# towards the buffer controller above banks A and B.
#
# Lanes are stacked at their own pitch, so that the channel between them
# stays within 8 um however tall the lane is, and the stack is centred on
# the rows. Lane origins keep to rows and M4 tracks (2.16 um).
set spine_west [expr {$lane_width + $channel}]
set spine_east [expr {$die_width - $lane_width - $channel}]
set lane_pitch [expr {2.16 * floor(($lane_height + $channel) / 2.16)}]
if {$lane_pitch < $lane_height + 1.0} {
  error "floorplan: lanes $lane_height um tall leave no channel at a pitch of $lane_pitch um"
}
set lane_stack_base [expr {$south_band + (4 * $row_height - 3 * $lane_pitch - $lane_height) / 2}]
if {$lane_stack_base < 0.0 || $lane_stack_base + 3 * $lane_pitch + $lane_height > $die_height} {
  error "floorplan: four lanes $lane_height um tall do not fit a $die_height um die"
}
for {set subband 0} {$subband < 4} {incr subband} {
  set row_base [expr {$south_band + $subband * $row_height}]
  set lane_y [snap [expr {$lane_stack_base + $subband * $lane_pitch}] 2.16]
  place_macro -macro_name $lane([expr {2 * $subband}]) -location "0 $lane_y" -orientation R0 -exact
  place_macro -macro_name $lane([expr {2 * $subband + 1}]) \
    -location "[snap [expr {$die_width - $lane_width}] 0.432] $lane_y" -orientation MY -exact

  # Positions are rounded towards the neighbour, so that no channel widens
  # past 8 um on the site grid.
  set bank_y [snap [expr {$row_base + $bank_base}] 0.048]
  set bank_a_x [snap $spine_west 0.054 down]
  set bank_b_x [snap [expr {$bank_a_x + $bank_width + $channel}] 0.054 down]
  set bank_c_x [snap [expr {$spine_east - $bank_width}] 0.054 up]
  place_macro -macro_name $bank($subband,0) -location "$bank_a_x $bank_y" -orientation MY -exact
  place_macro -macro_name $bank($subband,1) -location "$bank_b_x $bank_y" -orientation R0 -exact
  place_macro -macro_name $bank($subband,2) -location "$bank_c_x $bank_y" -orientation MY -exact

  set replica_y [snap [expr {$bank_y + $bank_height + 1.0}] 0.048 up]
  set replica_x [expr {$bank_c_x + $bank_width - [snap $replica_width 0.054 up]}]
  place_macro -macro_name $replica($subband) -location "$replica_x $replica_y" -orientation R0 -exact
}

# SOUTH BAND
# The replay register files (high half west, low half east) stand at the
# east edge and face each other across a channel. They sit 1 um above the
# south edge, because the lowest east lane reaches down into the band.
set file_y [snap 1.0 0.048 up]
if {$file_y + $file_height + 1.0 > [snap $lane_stack_base 2.16]} {
  error "floorplan: the replay register files do not fit under the lowest east lane"
}
set file_east_x [expr {$die_width - 1.0 - $file_width}]
set file_west_x [expr {$file_east_x - $channel - $file_width}]
place_macro -macro_name [lindex $replay_files 0] -location "[snap $file_west_x 0.054 up] $file_y" \
  -orientation MY -exact
place_macro -macro_name [lindex $replay_files 1] -location "[snap $file_east_x 0.054 down] $file_y" \
  -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
set centre [expr {$die_width / 2}]
# Ingress on the west edge and replay on the east edge, both in the south
# band on M4. The PLL clocks enter at the south centre on M7, the other
# clocks, resets, test and scan ports beside them on M5.
set pin_pitch 0.240
set track_offset 0.012
set track_pitch 0.048

proc place_pin_column {patterns edge x y_start} {
  set y $y_start
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
    if {$names eq {}} {
      error "floorplan: no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      set track [expr {round(($y - $::track_offset) / $::track_pitch)}]
      place_pin -pin_name $name -layer M4 -location "$x [expr {$::track_offset + $track * $::track_pitch}]" \
        -force_to_die_boundary
      set y [expr {$y + $::pin_pitch}]
    }
  }
  if {$y > $::south_band} {
    error "floorplan: $edge pins run above the south band"
  }
}
place_pin_column {in_valid in_ready in_config in_subband[*] in_data[*]} west 0 2.0
place_pin_column {rp_tvalid rp_tready rp_tlast rp_tuser[*] rp_tdata[*]} east $die_width 2.0

set south_pins [list \
  clk_fe [expr {$centre - 60}] rst_fe_n [expr {$centre - 59}] \
  clk_dm [expr {$centre + 60}] rst_dm_n [expr {$centre + 59}] \
  clk_scan [expr {$centre - 6}] test_mode [expr {$centre - 7}] rst_core_n [expr {$centre - 8}] \
  clk_sel[0] [expr {$centre + 6}] clk_sel[1] [expr {$centre + 7}] scan_en [expr {$centre + 8}]]
for {set index 0} {$index < 8} {incr index} {
  lappend south_pins scan_in\[$index\] [expr {$centre - 20 - 2 * $index}] \
    scan_out\[$index\] [expr {$centre + 20 + 2 * $index}]
}
foreach {name x} $south_pins {
  place_pin -pin_name $name -layer M5 -location "[snap $x 0.048] 0" -force_to_die_boundary
}
place_pin -pin_name clk_a -layer M7 -location "[snap [expr {$centre - 1.0}] 0.064] 0" -force_to_die_boundary
place_pin -pin_name clk_b -layer M7 -location "[snap [expr {$centre + 1.0}] 0.064] 0" -force_to_die_boundary

# TAPS AND KEEP-OUTS
# Rows stop 1 um short of every macro and lane, which is the keep-out.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x 1.0 -halo_width_y 1.0
report_design_area

# MACRO CHECK
# Every macro lies inside the die, overlaps no other, and has its signal pins on the M4 tracks,
# where the router reaches them.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set pitch [expr {round($track_pitch * $dbu)}]
set offset [expr {round($track_offset * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "floorplan: $name reaches outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: $name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          error "floorplan: pin $name/[$mterm getName] has a shape on [[$shape getTechLayer] getName], off the M4 tracks"
        }
      }
    }
    set pin [$iterm getBBox]
    if {([$pin yMin] + [$pin yMax] - 2 * $offset) % (2 * $pitch) != 0} {
      error "floorplan: pin $name/[$mterm getName] lies off the M4 tracks"
    }
  }
}
puts "floorplan: [llength $macros] macros inside the die and apart, with their pins on the M4 tracks"

write_db $results/1_floorplan.odb
