name,figure,value
adrastea_mif,bench_me_hit_latency_cycles,6
adrastea_mif,bench_mem_cycles_per_burst,8.39
adrastea_mif,cell_area_um2,746430
adrastea_mif,core_area_um2,3.67139e+06
adrastea_mif,die_area_um2,3.7544e+06
adrastea_mif,excepted_endpoints,1422
adrastea_mif,exceptions,12
adrastea_mif,hold_slack_ns,0.065088
adrastea_mif,max_delays_ns,7.5
adrastea_mif,period_ns,7.5
adrastea_mif,power_mw,15.9073
adrastea_mif,setup_slack_ns,0.444325
adrastea_mif,synth_cells,30396
adrastea_mif,timed_endpoints,32698
adrastea_mif,wire_length_um,2.96384e+06
adrastea_mif_r,bench_me_hit_latency_cycles,6
adrastea_mif_r,bench_mem_cycles_per_burst,8.39
adrastea_mif_r,cell_area_um2,743997
adrastea_mif_r,core_area_um2,3.07072e+06
adrastea_mif_r,die_area_um2,3.15994e+06
adrastea_mif_r,excepted_endpoints,1426
adrastea_mif_r,exceptions,12
adrastea_mif_r,hold_slack_ns,0.068032
adrastea_mif_r,max_delays_ns,7.5
adrastea_mif_r,period_ns,7.5
adrastea_mif_r,power_mw,15.9853
adrastea_mif_r,setup_slack_ns,0.247499
adrastea_mif_r,synth_cells,30396
adrastea_mif_r,timed_endpoints,32700
adrastea_mif_r,wire_length_um,3.13012e+06
