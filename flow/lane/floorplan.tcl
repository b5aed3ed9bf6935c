source [file join [file dirname [info script]] .. common setup.tcl]

# SCAN FLOPS
# The flops are swapped before the outline is sized, so that the 62% counts
# the larger scan flops.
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

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The routed lane must come to 62%. Taps, the scan_en tree and placement
# repair add about 6% to the synthesized cells, and the tree, port buffers
# and hold repair another 3%, so the outline is sized for 1.09 times the
# cells at 62%.
set utilization 0.62
set growth 1.09
set aspect 2.5
set width_step 0.432                           ;# sites and M5 tracks
set height_step 0.540                          ;# an even number of rows
set routed_area [expr {$cell_area * $growth}]
set width [expr {$width_step * round(sqrt($routed_area / $utilization / $aspect) / $width_step)}]
set height [expr {$height_step * round($routed_area / $utilization / $width / $height_step)}]
puts [format "floorplan: cell area %.1f um2, outline %.3f x %.3f um, %.1f%% now, %.1f%% expected when routed" \
  $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}] [expr {100.0 * $routed_area / $width / $height}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# PINS
# Every port is on the east edge on M4, in groups from south to north, six
# tracks apart. The read data is centred on the banks, which stand 84 um tall
# from 2 um above the base of a 130 um spine row, with the lanes centred on
# the rows on average.
set pin_pitch 0.288
set track_offset 0.012
set track_pitch 0.048
set read_ports {rd_data[*] rd_kind[*] rd_tag_* rd_pass_*}
set port_groups [list \
  $read_ports \
  {rep_data[*] rep_valid} \
  {cfg_threshold[*] cfg_step_ratio[*]} \
  {hyp_margin[*] hyp_offset[*] hyp_valid hyp_last pwr_arm} \
  {clk_a clk_b clk_scan clk_sel[*] clk_ack[*] rst_core_n rst_n test_mode scan_en scan_in[*] scan_out[*]}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [get_ports $pattern] {
      lappend matches [get_full_name $port]
    }
    if {$matches eq {}} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

set read_count [llength [port_names $read_ports]]
set spine_row 130.0
set bank_foot 2.0
set bank_height 84.0
set bank_centre [expr {$bank_foot + $bank_height / 2 - ($spine_row - $height) / 2}]
set y [expr {$bank_centre - $pin_pitch * ($read_count - 1) / 2.0}]
set placed {}
foreach group $port_groups {
  foreach name [port_names $group] {
    set track [expr {round(($y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer M4 -location "$width [expr {$track_offset + $track * $track_pitch}]" \
      -force_to_die_boundary
    lappend placed $name
    set y [expr {$y + $pin_pitch}]
  }
  set y [expr {$y + 1.0}]
}
if {$y > $height} {
  error "floorplan: pins run [format %.1f [expr {$y - $height}]] um past the north edge"
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed} {
    error "floorplan: port [get_full_name $port] is in no pin group"
  }
}

# TAPS
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25
report_design_area

write_db $results/1_floorplan.odb
