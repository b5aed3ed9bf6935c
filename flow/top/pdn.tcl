set input_stage 1_floorplan
source [file join [file dirname [info script]] .. common setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps at the cells' pitch, M7 straps every
# 10.8 um, and M8 and M9 straps of 1.4 um that alternate VDD and VSS every
# 2.5 um. M8 and M9 carry no signals. At a 50 um pitch the macros in the
# south-east corner lay 35 um of upper metal away from their nearest VDD
# strap and dropped 11%, and at 10 um the replay register files still
# dropped 2.5% from the bumps. 1.4 um keeps the 1 um spacing of wide M8 and
# M9. The cut pitches keep the M6-M7 and M8-M9 vias apart by the deck's
# spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.800 -offset 5.000
add_pdn_stripe -grid top -layer M8 -width 1.400 -pitch 5.000 -offset 2.500
add_pdn_stripe -grid top -layer M9 -width 1.400 -pitch 5.000 -offset 2.500
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MEMORIES
# Their supply pins are M4 bars, reached from the M5 straps above them.
define_pdn_grid -name memories -macro -cells {fakeram7_256x256 fakeram_256x64} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}

# REPLAY REGISTER FILES
# A register file is 8.4 um wide, so the core's M5 straps cross it only twice
# for each rail, and it draws as much as a large SRAM. Its own M5 and M6
# straps every 1.08 um carry its current up to the M7 straps.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid register_files -layer M5 -width 0.120 -spacing 0.420 -pitch 1.080 -offset 0.300
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.252 -pitch 1.080 -offset 0.300
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078

# LANES
# A lane's supply pins are its M5 straps, joined by the top's M6 straps.
define_pdn_grid -name lanes -macro -cells bsd_lane -voltage_domains CORE -halo 0.0
add_pdn_connect -grid lanes -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
