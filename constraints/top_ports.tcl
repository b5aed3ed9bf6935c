# PORT LOADS AND DRIVERS
# A session that writes the top's timing views sets timing_view, because a driver here would
# count into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# INGRESS STREAM
set fe [at_mean_arrival $fe_clock]
set ingress_inputs [get_ports {in_valid in_config in_data[*] in_subband[*]}]
set_input_delay {*}$fe -max 1830 $ingress_inputs
set_input_delay {*}$fe -min 0 $ingress_inputs
set_output_delay {*}$fe -max 1830 [get_ports in_ready]
set_output_delay {*}$fe -min 0 [get_ports in_ready]

# REPLAY STREAM
set dm [at_mean_arrival $dm_clock]
set replay_outputs [get_ports {rp_tvalid rp_tlast rp_tdata[*] rp_tuser[*]}]
set_output_delay {*}$dm -max 680 $replay_outputs
set_output_delay {*}$dm -min 0 $replay_outputs
set_input_delay {*}$dm -max 610 [get_ports rp_tready]
set_input_delay {*}$dm -min 0 [get_ports rp_tready]
