name,figure,value
adrastea_mif,bench_me_hit_latency_cycles,6
adrastea_mif,bench_mem_cycles_per_burst,8.52
adrastea_mif,cell_area_um2,722222
adrastea_mif,core_area_um2,3.67139e+06
adrastea_mif,die_area_um2,3.7544e+06
adrastea_mif,excepted_endpoints,1426
adrastea_mif,exceptions,12
adrastea_mif,hold_slack_ns,0.048117
adrastea_mif,max_delays_ns,8.695
adrastea_mif,period_ns,8.695
adrastea_mif,power_mw,13.7419
adrastea_mif,setup_slack_ns,1.12458
adrastea_mif,synth_cells,29703
adrastea_mif,timed_endpoints,32536
adrastea_mif,wire_length_um,2.94876e+06
adrastea_mif-eco,bench_me_hit_latency_cycles,6
adrastea_mif-eco,bench_mem_cycles_per_burst,8.49
adrastea_mif-eco,cell_area_um2,722222
adrastea_mif-eco,core_area_um2,3.67139e+06
adrastea_mif-eco,die_area_um2,3.7544e+06
adrastea_mif-eco,excepted_endpoints,1426
adrastea_mif-eco,exceptions,12
adrastea_mif-eco,hold_slack_ns,0.048117
adrastea_mif-eco,max_delays_ns,8.695
adrastea_mif-eco,period_ns,8.695
adrastea_mif-eco,power_mw,13.7453
adrastea_mif-eco,setup_slack_ns,1.12458
adrastea_mif-eco,synth_cells,29796
adrastea_mif-eco,timed_endpoints,32546
adrastea_mif-eco,wire_length_um,2.95374e+06
