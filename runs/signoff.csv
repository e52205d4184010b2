name,figure,value
prx_part,cell_area_um2,600278
prx_part,core_area_um2,1.2934e+06
prx_part,die_area_um2,1.31408e+06
prx_part,excepted_endpoints,12
prx_part,exceptions,5
prx_part,hold_slack_ns,0.027918
prx_part,max_delays_ns,6.5104
prx_part,period_ns,6.5104
prx_part,power_mw,44.5484
prx_part,setup_slack_ns,0.013117
prx_part,synth_cells,29963
prx_part,timed_endpoints,40696
prx_part,wire_length_um,1.85642e+06
