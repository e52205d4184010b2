name,figure,value
prx_part,cell_area_um2,610636
prx_part,core_area_um2,1.2934e+06
prx_part,die_area_um2,1.31408e+06
prx_part,excepted_endpoints,12
prx_part,exceptions,5
prx_part,hold_slack_ns,0.040408
prx_part,max_delays_ns,6.5104
prx_part,period_ns,6.5104
prx_part,power_mw,44.6922
prx_part,setup_slack_ns,0.333106
prx_part,synth_cells,30829
prx_part,timed_endpoints,41446
prx_part,wire_length_um,1.83305e+06
prx_top,bench_electrode_ksps,2400
prx_top,bench_ftb_latency_cycles,2
prx_top,bench_tracking_latency_cycles,22
prx_top,cell_area_um2,859830
prx_top,core_area_um2,7.31719e+06
prx_top,die_area_um2,7.66613e+06
prx_top,excepted_endpoints,1804
prx_top,exceptions,9
prx_top,hold_slack_ns,0.048821
prx_top,max_delays_ns,6.5104
prx_top,period_ns,6.5104
prx_top,power_mw,214.679
prx_top,setup_slack_ns,0.024024
prx_top,synth_cells,35468
prx_top,timed_endpoints,56264
prx_top,wire_length_um,6.39595e+06
