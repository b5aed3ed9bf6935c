source [file join [file dirname [info script]] .. common setup.tcl]

# SCAN FLOPS
# The flops are swapped before the outline is sized, so that the 62% counts
# the larger scan flops.
source $project/flow/common/scan.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# Taps, the scan_en tree and the repairs of global placement add about four
# points, so the outline is sized for 58% of the synthesized cells and the
# placed lane comes to 62%.
set utilization 0.58
set aspect 2.5
set width_step 0.432                           ;# sites and M5 tracks
set height_step 0.540                          ;# an even number of rows
set width [expr {$width_step * round(sqrt($cell_area / $utilization / $aspect) / $width_step)}]
set height [expr {$height_step * round($cell_area / $utilization / $width / $height_step)}]
puts [format "floorplan: cell area %.1f um2, outline %.3f x %.3f um, %.1f%%" \
  $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}]]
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
