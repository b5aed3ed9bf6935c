source [file join [file dirname [info script]] read_def.tcl]

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. They take the platform's
# figures, which are in kilohms.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract: no cut resistance in $platform/setRC.tcl"
}

# EXTRACTION
# The rule file holds one process corner, which serves the slow, typical and
# fast timing alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $cuts cut layers, $::env(SPEF)"
