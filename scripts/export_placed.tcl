set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set_thread_count 4

proc give_up {message} {
  puts "export_placed: FAIL, $message"
  exit 1
}

foreach variable {PLACED_DEF OUT_NETLIST OUT_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set placed_def [file normalize $::env(PLACED_DEF)]
if {![file readable $placed_def]} {
  give_up "no placed layout $placed_def"
}

# LIBRARIES AND ABSTRACTS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$name.lef
  read_liberty $platform/lib/NLDM/$name.lib
}
if {[info exists ::env(LANE_ABSTRACT)]} {
  foreach file [list $::env(LANE_ABSTRACT) $::env(LANE_SLOW_VIEW)] {
    if {![file readable $file]} {
      give_up "no lane view $file"
    }
  }
  read_lef $::env(LANE_ABSTRACT)
  read_liberty $::env(LANE_SLOW_VIEW)
}
read_def $placed_def

# ESTIMATED WIRES
# The same wire values as the flow's placement and tree stages.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)

# Taps and fill carry no signal and have no timing view.
set physical_only [get_lib_cells -quiet {TAPCELL_* FILLER* DECAP*}]
write_verilog -remove_cells $physical_only $::env(OUT_NETLIST)
puts "export_placed: [file tail $placed_def] written as [file tail $::env(OUT_NETLIST)] with wires\
  estimated from placement in [file tail $::env(OUT_SPEF)]"
