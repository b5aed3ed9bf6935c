set project [file normalize [file join [file dirname [info script]] .. ..]]
set results [file normalize [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "$project/build/lane"}]]
set corner $::env(CORNER)
set_thread_count 4

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own. With several corners loaded, the fast
# view takes the slow clock-to-output, which hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_libs {}
foreach flavor {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_2*.lib*]]
    lappend cell_libs [lindex $files 0]
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
read_db $::env(VIEW_INPUT)

# CONSTRAINTS
# timing_view leaves out the port drivers, which would count into every arc. The model serves
# every mode of the top, which holds the idle mux inputs at the lane pins, so the mux's OR gate
# is opened to all three clocks and scan_en is left free. The top derates the model's arcs
# itself, so the lane's derates are taken off. The chains are timed through the lane in shift,
# so the scan ports lose their mission-mode bounds and keep their hold arcs.
set timing_view 1
read_sdc -mode views $project/constraints/lane_func_a.sdc
set_mode views
source $project/constraints/scan_clock.tcl
# The lane's constraints made the clocks that they create propagated once the tree is built, and
# clk_scan is created after them, so it is propagated here: every scan arc then counts the lane's
# tree. The views that the top was laid out with, in release 1.0, left clk_scan ideal inside the
# lane, and the layout flow still reads those (LANE_SCAN_CLOCK=ideal), so that the top's layout
# stays that of the release.
set scan_clock [expr {[info exists ::env(LANE_SCAN_CLOCK)] ? $::env(LANE_SCAN_CLOCK) : "propagated"}]
if {$scan_clock ni {propagated ideal}} {
  error "LANE_SCAN_CLOCK must be propagated or ideal, not '$scan_clock'"
}
if {$scan_clock eq "propagated" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_scan]
}
unset_case_analysis [get_ports {clk_scan scan_en}]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
unset_case_analysis [get_pins {u_clock_mux.u_clock_or/B u_clock_mux.u_clock_or/C}]
unset_timing_derate
define_scene views -mode views -liberty $cell_libs

# MODEL
# A routed lane is timed on its extracted parasitics, a placed one on estimated wires.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
write_timing_model -scene views -library_name bsd_lane_$corner $results/bsd_lane_$corner.lib
