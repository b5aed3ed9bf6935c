set project [file normalize [file join [file dirname [info script]] .. ..]]
set results [file normalize $::env(RESULTS)]
set corner $::env(CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
if {$mode ni {func_a func_b scan_shift}} {
  error "VIEW_MODE must be func_a, func_b or scan_shift, not '$mode'"
}
set view_name bsd_top_${mode}_$corner
set_thread_count 4

# LIBRARIES OF ONE CORNER
# The macros have only their typical views, which serve every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach flavor {R L SL} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_2*.lib*]]
    lappend libs [lindex $files 0]
  }
}
foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
  lappend libs $platform/lib/NLDM/$name.lib
}
lappend libs $::env(LANE_VIEWS)/bsd_lane_$corner.lib
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_INPUT)

# CONSTRAINTS
# One model per mode, without port drivers, which would count into every
# arc, and without derates, which the chip applies itself. The lane views
# hold the arcs of all three mux inputs, so each mode cuts those of the
# clocks that its lanes do not run on.
set timing_view 1
set ::clock_tree_built 1
read_sdc -mode views $project/constraints/top_$mode.sdc
set_mode views
set idle_clocks [dict get {func_a clk_b func_b clk_a scan_shift {clk_a clk_b}} $mode]
foreach clock $idle_clocks {
  set_disable_timing -from $clock [get_cells u_lane*]
}
unset_timing_derate
define_scene views -mode views -liberty $libs

# MODEL
read_spef $::env(VIEW_SPEF)
write_timing_model -scene views -library_name $view_name $results/$view_name.lib
