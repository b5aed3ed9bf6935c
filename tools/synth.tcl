# Usage: gatesyn tools/synth.tcl LEVEL RESULTS, with the Liberty files in LIBERTY (cells first, macros last).
lassign $argv level results
set top [dict get {lane bsd_lane top bsd_top} $level]
file mkdir $results
set_thread_count 4

# LIBRARIES
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, so plain registers must map to DFFHQNx* for the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# DESIGN
read_rtl -top $top -include rtl {*}[lsort [glob rtl/*.sv]]
if {$level eq "top"} {
  read_rtl -blackbox bsd_lane
}

# REGISTERS
# Registers keep their names and polarity and none are merged, so that equivalence and sign-off
# can pair them with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/${level}_func_a.sdc

# SYNTHESIS
synthesize -stages $results/stages
write_netlist $results/synth.v

# REPORTS
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 10 > $results/synth_timing.rpt
report_estimate > $results/synth_estimate.rpt
