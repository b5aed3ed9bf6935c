# PORT LOADS AND DRIVERS
# A session that writes the lane's timing views sets timing_view, because a driver here would
# count into every arc of the view and hide hold at the top.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# BUFFER READ INTERFACE
# Buffer read data leaves the SRAM unregistered and is captured by the lane input register in the
# cycle of the read. Counted from the mean clock arrival at the lane registers, the top spends
#   SRAM clock to output at SS (1.4 x typical)     305 ps
#   3:1 bank mux                                     40 ps
#   spine wire and buffers up to the lane pin        80 ps
#   5% late derate on these 425 ps                  21 ps
#   unshared clock between SRAM and lane tree        56 ps
#   skew between top and lane registers             100 ps
# which is 602 ps, rounded up to 605 ps. With 27.13 ps of uncertainty the lane keeps 272 ps at
# clk_a for its own 40 ps of wire and 25 ps of setup, and about 200 ps remain.
# Kinds, tags, pass markers and the replica word are timed to arrive with the read data.
set read_inputs [get_ports {rd_* rep_*}]
set_input_delay {*}$core -max 605 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs

# CONFIGURATION AND SYNCHRONOUS RESET
# Launched by top registers: 60 ps clock to output, 120 ps of wire and buffers, 9 ps of derate,
# 56 ps of unshared clock and 100 ps of skew give 345 ps, rounded up to 350 ps. The lane keeps
# 527 ps at clk_a to spread rst_n over its registers.
set register_inputs [get_ports {cfg_* rst_n}]
set_input_delay {*}$core -max 350 $register_inputs
set_input_delay {*}$core -min 0 $register_inputs

# RESULTS
# Every rewind stage is one cycle, so the margin stream and the arm go from the lane port register
# to the top input register. The top needs 120 ps of wire and buffers, 25 ps of setup, 56 ps of
# unshared clock, 100 ps of skew and 6 ps of derate: 307 ps, rounded up to 310 ps.
set result_outputs [get_ports {hyp_* pwr_arm}]
set_output_delay {*}$core -max 310 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs
