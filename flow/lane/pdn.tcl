set input_stage 1_floorplan
source [file join [file dirname [info script]] .. common setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 and straps on M5, which are the lane's supply pins. The
# top joins them from its M6 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.120 -spacing 0.360 -pitch 2.592 -offset 0.576 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
