# SHIFT MODE
# Scan shift joins the functional modes once the tree is built, so that hold
# on the chains is repaired with the rest.
set sdc_file(scan_shift) [expr {[info exists ::env(SDC_SCAN_SHIFT)] ? $::env(SDC_SCAN_SHIFT) : "$project/constraints/${level}_scan_shift.sdc"}]
read_sdc -mode scan_shift $sdc_file(scan_shift)
define_scene ss_scan_shift -mode scan_shift -liberty [concat $cell_libs $macro_libs]
lappend modes scan_shift

# FAST CORNER
# Hold is repaired at the fast corner, in scenes beside the slow ones. The
# file dates are those that sign-off reads.
set fast_libs {}
foreach flavor $vt_flavors {
  foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set lib $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_FF_nldm_$date
    if {![file exists $lib]} {
      error "fast corner: no library $lib"
    }
    lappend fast_libs $lib
  }
}

# With scenes defined, a library must name one when it is read. The scenes
# below take these libraries by name, and the slow scenes keep their own.
foreach lib $fast_libs {
  read_liberty -corner ss_[lindex $modes 0] $lib
}
foreach mode $modes {
  define_scene ff_$mode -mode $mode -liberty [concat $fast_libs $macro_libs]
}
set_mode [lindex $modes 0]

# Wire values are given again, so that the new scenes get them too.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LANE FAST VIEW
# At the top the fast scenes are defined again with the lanes' fast view, so
# that hold across the lane pins is timed with the lanes' fast clock-to-output.
if {$level eq "top"} {
  set lane_fast $lane_views/bsd_lane_FF.lib
  read_liberty -corner ss_[lindex $modes 0] $lane_fast
  foreach mode $modes {
    define_scene ff_$mode -mode $mode -liberty [concat $fast_libs [lreplace $macro_libs end end $lane_fast]]
  }
  set_mode [lindex $modes 0]
}

# STAGE TIMING
proc report_slack {stage} {
  foreach mode $::modes {
    puts "$stage: $mode setup [format %.1f [worst_slack -max -scene ss_$mode]] ps,\
      [format %.1f [total_negative_slack -max -scene ss_$mode]] ps total at the slow corner,\
      hold [format %.1f [worst_slack -min -scene ff_$mode]] ps at the fast corner"
  }
}

# Extracted parasitics are written and read back, and the constraints are
# read again so that port delays follow the registers nearest the new mean
# clock arrival.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  uplevel #0 [list source $::project/flow/common/tree_constraints.tcl]
}
