set input_stage 1_floorplan
source [file join [file dirname [info script]] .. common setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps at the cells' pitch, sparse M7 straps,
# and M8 and M9 straps of 1.6 um that alternate VDD and VSS every 25 um, so
# that each rail has a feed point every 50 um for the bumps. The cut pitches
# keep the M6-M7 and M8-M9 vias apart by the deck's spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 21.600 -offset 5.000
add_pdn_stripe -grid top -layer M8 -width 1.600 -pitch 50.000 -offset 12.500
add_pdn_stripe -grid top -layer M9 -width 1.600 -pitch 50.000 -offset 12.500
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# Their supply pins are M4 bars, reached from the M5 straps above them.
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}

# LANES
# A lane's supply pins are its M5 straps, joined by the top's M6 straps.
define_pdn_grid -name lanes -macro -cells bsd_lane -voltage_domains CORE -halo 0.0
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
