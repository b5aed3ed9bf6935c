name,figure,value
lane,bench_hypothesis_cycles,2221
lane,cell_area_um2,4086.32
lane,core_area_um2,6718.46
lane,die_area_um2,6718.46
lane,excepted_endpoints,102
lane,exceptions,20
lane,hold_slack_ns,0.010882
lane,max_delays_ns,0.8
lane,period_ns,0.904224
lane,power_mw,7.35709
lane,setup_slack_ns,0.022655
lane,synth_cells,23682
lane,timed_endpoints,26727
lane,wire_length_um,122863
top,bench_hypothesis_cycles,2221
top,cell_area_um2,10142.7
top,core_area_um2,130316
top,die_area_um2,130316
top,excepted_endpoints,1152
top,exceptions,30
top,hold_slack_ns,0.008967
top,max_delays_ns,0.8
top,period_ns,0.904224
top,power_mw,191.465
top,setup_slack_ns,0.022999
top,synth_cells,37142
top,timed_endpoints,87582
top,wire_length_um,1.00129e+06
top_lead,bench_hypothesis_cycles,2223
top_lead,cell_area_um2,9668.06
top_lead,core_area_um2,130316
top_lead,die_area_um2,130316
top_lead,excepted_endpoints,1152
top_lead,exceptions,30
top_lead,hold_slack_ns,0.009323
top_lead,max_delays_ns,0.8
top_lead,period_ns,0.904224
top_lead,power_mw,191.862
top_lead,setup_slack_ns,0.018568
top_lead,synth_cells,36527
top_lead,timed_endpoints,86098
top_lead,wire_length_um,958474
