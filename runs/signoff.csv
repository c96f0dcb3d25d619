name,figure,value
gbx_port,bench_line_gbps,850.19
gbx_port,cell_area_um2,7900.68
gbx_port,core_area_um2,12504.4
gbx_port,die_area_um2,12992.2
gbx_port,excepted_endpoints,5414
gbx_port,exceptions,16
gbx_port,hold_slack_ns,0.006679
gbx_port,max_delays_ns,1.75
gbx_port,period_ns,1
gbx_port,power_mw,19.2995
gbx_port,setup_slack_ns,0.089402
gbx_port,synth_cells,33685
gbx_port,timed_endpoints,58199
gbx_port,wire_length_um,270515
gbx_port_1_1,bench_line_gbps,850.19
gbx_port_1_1,cell_area_um2,7924.22
gbx_port_1_1,core_area_um2,12504.4
gbx_port_1_1,die_area_um2,12992.2
gbx_port_1_1,excepted_endpoints,5442
gbx_port_1_1,exceptions,16
gbx_port_1_1,hold_slack_ns,0.006879
gbx_port_1_1,max_delays_ns,1.75
gbx_port_1_1,period_ns,1
gbx_port_1_1,power_mw,19.3418
gbx_port_1_1,setup_slack_ns,0.090655
gbx_port_1_1,synth_cells,33503
gbx_port_1_1,timed_endpoints,58236
gbx_port_1_1,wire_length_um,272690
gbx_port_1_2,bench_line_gbps,850.19
gbx_port_1_2,cell_area_um2,7748.8
gbx_port_1_2,core_area_um2,12504.4
gbx_port_1_2,die_area_um2,12992.2
gbx_port_1_2,excepted_endpoints,19484
gbx_port_1_2,exceptions,17
gbx_port_1_2,hold_slack_ns,0.008745
gbx_port_1_2,max_delays_ns,1.75
gbx_port_1_2,period_ns,1
gbx_port_1_2,power_mw,19.1721
gbx_port_1_2,setup_slack_ns,0.018251
gbx_port_1_2,synth_cells,33401
gbx_port_1_2,timed_endpoints,44182
gbx_port_1_2,wire_length_um,274234
gbx_port_1_3,bench_line_gbps,850.19
gbx_port_1_3,cell_area_um2,7833.56
gbx_port_1_3,core_area_um2,12504.4
gbx_port_1_3,die_area_um2,12992.2
gbx_port_1_3,excepted_endpoints,19484
gbx_port_1_3,exceptions,17
gbx_port_1_3,hold_slack_ns,0.009286
gbx_port_1_3,max_delays_ns,1.75
gbx_port_1_3,period_ns,1
gbx_port_1_3,power_mw,19.1962
gbx_port_1_3,setup_slack_ns,0.025862
gbx_port_1_3,synth_cells,33401
gbx_port_1_3,timed_endpoints,44182
gbx_port_1_3,wire_length_um,275019
gbx_port_1_4,bench_line_gbps,849.81
gbx_port_1_4,bench_workload_from_ns,4111.94
gbx_port_1_4,bench_workload_to_ns,6655.94
gbx_port_1_4,bench_workload_words,9008
gbx_port_1_4,cell_area_um2,7862.06
gbx_port_1_4,core_area_um2,12504.4
gbx_port_1_4,die_area_um2,12992.2
gbx_port_1_4,excepted_endpoints,19494
gbx_port_1_4,exceptions,17
gbx_port_1_4,hold_slack_ns,0.008819
gbx_port_1_4,max_delays_ns,1.75
gbx_port_1_4,period_ns,1
gbx_port_1_4,power_mw,19.7506
gbx_port_1_4,setup_slack_ns,0.033604
gbx_port_1_4,synth_cells,33626
gbx_port_1_4,timed_endpoints,44194
gbx_port_1_4,wire_length_um,279037
klaipeda_gbx,bench_line_gbps,850.19
klaipeda_gbx,cell_area_um2,2287.14
klaipeda_gbx,core_area_um2,68761.7
klaipeda_gbx,die_area_um2,70096.9
klaipeda_gbx,excepted_endpoints,356
klaipeda_gbx,exceptions,12
klaipeda_gbx,hold_slack_ns,0.007109
klaipeda_gbx,max_delays_ns,1
klaipeda_gbx,period_ns,1
klaipeda_gbx,power_mw,226.155
klaipeda_gbx,setup_slack_ns,0.083915
klaipeda_gbx,synth_cells,7339
klaipeda_gbx,timed_endpoints,19376
klaipeda_gbx,wire_length_um,293177
klaipeda_gbx_1_1,bench_line_gbps,850.19
klaipeda_gbx_1_1,cell_area_um2,2287.14
klaipeda_gbx_1_1,core_area_um2,68761.7
klaipeda_gbx_1_1,die_area_um2,70096.9
klaipeda_gbx_1_1,excepted_endpoints,356
klaipeda_gbx_1_1,exceptions,12
klaipeda_gbx_1_1,hold_slack_ns,0.007109
klaipeda_gbx_1_1,max_delays_ns,1
klaipeda_gbx_1_1,period_ns,1
klaipeda_gbx_1_1,power_mw,226.325
klaipeda_gbx_1_1,setup_slack_ns,0.083915
klaipeda_gbx_1_1,synth_cells,7339
klaipeda_gbx_1_1,timed_endpoints,19376
klaipeda_gbx_1_1,wire_length_um,293177
klaipeda_gbx_1_2,bench_line_gbps,850.19
klaipeda_gbx_1_2,cell_area_um2,2245.01
klaipeda_gbx_1_2,core_area_um2,68761.7
klaipeda_gbx_1_2,die_area_um2,70096.9
klaipeda_gbx_1_2,excepted_endpoints,2978
klaipeda_gbx_1_2,exceptions,13
klaipeda_gbx_1_2,hold_slack_ns,0.007989
klaipeda_gbx_1_2,max_delays_ns,1
klaipeda_gbx_1_2,period_ns,1
klaipeda_gbx_1_2,power_mw,225.331
klaipeda_gbx_1_2,setup_slack_ns,0.046306
klaipeda_gbx_1_2,synth_cells,7339
klaipeda_gbx_1_2,timed_endpoints,16754
klaipeda_gbx_1_2,wire_length_um,291806
klaipeda_gbx_1_3,bench_line_gbps,850.19
klaipeda_gbx_1_3,cell_area_um2,2285.9
klaipeda_gbx_1_3,core_area_um2,68761.7
klaipeda_gbx_1_3,die_area_um2,70096.9
klaipeda_gbx_1_3,excepted_endpoints,2978
klaipeda_gbx_1_3,exceptions,13
klaipeda_gbx_1_3,hold_slack_ns,0.009911
klaipeda_gbx_1_3,max_delays_ns,1
klaipeda_gbx_1_3,period_ns,1
klaipeda_gbx_1_3,power_mw,225.033
klaipeda_gbx_1_3,setup_slack_ns,0.072375
klaipeda_gbx_1_3,synth_cells,7339
klaipeda_gbx_1_3,timed_endpoints,16754
klaipeda_gbx_1_3,wire_length_um,290094
klaipeda_gbx_1_4,bench_line_gbps,849.81
klaipeda_gbx_1_4,bench_workload_from_ns,4111.94
klaipeda_gbx_1_4,bench_workload_to_ns,6655.94
klaipeda_gbx_1_4,bench_workload_words,9008
klaipeda_gbx_1_4,cell_area_um2,2239.34
klaipeda_gbx_1_4,core_area_um2,68761.7
klaipeda_gbx_1_4,die_area_um2,70096.9
klaipeda_gbx_1_4,excepted_endpoints,2978
klaipeda_gbx_1_4,exceptions,13
klaipeda_gbx_1_4,hold_slack_ns,0.008043
klaipeda_gbx_1_4,max_delays_ns,1
klaipeda_gbx_1_4,period_ns,1
klaipeda_gbx_1_4,power_mw,227.385
klaipeda_gbx_1_4,setup_slack_ns,0.083247
klaipeda_gbx_1_4,synth_cells,7328
klaipeda_gbx_1_4,timed_endpoints,16754
klaipeda_gbx_1_4,wire_length_um,290471
