name,figure,value
spc_basis,bench_cycles_per_sample,5
spc_basis,bench_cycles_per_update,80
spc_basis,bench_sample_latency_cycles,10
spc_basis,bench_update_latency_cycles,55
spc_basis,cell_area_um2,4011.54
spc_basis,core_area_um2,10228.2
spc_basis,die_area_um2,10716.3
spc_basis,excepted_endpoints,0
spc_basis,exceptions,2
spc_basis,hold_slack_ns,0.008471
spc_basis,period_ns,0.8138
spc_basis,power_mw,59.434
spc_basis,setup_slack_ns,0.025211
spc_basis,synth_cells,22733
spc_basis,timed_endpoints,21728
spc_basis,wire_length_um,117525
spc_basis_k6,bench_cycles_per_sample,5
spc_basis_k6,bench_cycles_per_update,80
spc_basis_k6,bench_sample_latency_cycles,10
spc_basis_k6,bench_update_latency_cycles,55
spc_basis_k6,cell_area_um2,3758.46
spc_basis_k6,core_area_um2,9928.16
spc_basis_k6,die_area_um2,10409.4
spc_basis_k6,excepted_endpoints,0
spc_basis_k6,exceptions,2
spc_basis_k6,hold_slack_ns,0.008339
spc_basis_k6,period_ns,0.8138
spc_basis_k6,power_mw,57.1063
spc_basis_k6,setup_slack_ns,0.029035
spc_basis_k6,synth_cells,21371
spc_basis_k6,timed_endpoints,19680
spc_basis_k6,wire_length_um,119648
spc_chain,bench_cycles_per_sample,5
spc_chain,bench_cycles_per_update,80
spc_chain,bench_sample_latency_cycles,10
spc_chain,bench_update_latency_cycles,55
spc_chain,cell_area_um2,13376.9
spc_chain,core_area_um2,19800.9
spc_chain,die_area_um2,20425.9
spc_chain,excepted_endpoints,0
spc_chain,exceptions,2
spc_chain,hold_slack_ns,0.007308
spc_chain,period_ns,0.8138
spc_chain,power_mw,70.365
spc_chain,setup_slack_ns,0.019954
spc_chain,synth_cells,83198
spc_chain,timed_endpoints,50314
spc_chain,wire_length_um,535498
spc_chain_eco1,bench_cycles_per_sample,5
spc_chain_eco1,bench_cycles_per_update,80
spc_chain_eco1,bench_sample_latency_cycles,10
spc_chain_eco1,bench_update_latency_cycles,55
spc_chain_eco1,cell_area_um2,13433.6
spc_chain_eco1,core_area_um2,19800.9
spc_chain_eco1,die_area_um2,20425.9
spc_chain_eco1,excepted_endpoints,0
spc_chain_eco1,exceptions,2
spc_chain_eco1,hold_slack_ns,0.007452
spc_chain_eco1,period_ns,0.8138
spc_chain_eco1,power_mw,70.6517
spc_chain_eco1,setup_slack_ns,0.021946
spc_chain_eco1,synth_cells,82321
spc_chain_eco1,timed_endpoints,49990
spc_chain_eco1,wire_length_um,551282
spc_chain_k6,bench_cycles_per_sample,5
spc_chain_k6,bench_cycles_per_update,80
spc_chain_k6,bench_sample_latency_cycles,10
spc_chain_k6,bench_update_latency_cycles,55
spc_chain_k6,cell_area_um2,10780.1
spc_chain_k6,core_area_um2,16085.1
spc_chain_k6,die_area_um2,16648.8
spc_chain_k6,excepted_endpoints,0
spc_chain_k6,exceptions,2
spc_chain_k6,hold_slack_ns,0.003233
spc_chain_k6,period_ns,0.8138
spc_chain_k6,power_mw,53.7417
spc_chain_k6,setup_slack_ns,0.01092
spc_chain_k6,synth_cells,67009
spc_chain_k6,timed_endpoints,41548
spc_chain_k6,wire_length_um,409759
spc_top,bench_cycles_per_sample,5
spc_top,bench_cycles_per_update,80
spc_top,bench_sample_latency_cycles,10
spc_top,bench_update_latency_cycles,55
spc_top,cell_area_um2,2003.26
spc_top,core_area_um2,118630
spc_top,die_area_um2,120172
spc_top,excepted_endpoints,96
spc_top,exceptions,6
spc_top,hold_slack_ns,0.005909
spc_top,max_delays_ns,0.8138
spc_top,period_ns,0.8138
spc_top,power_mw,353.356
spc_top,setup_slack_ns,0.052072
spc_top,synth_cells,8994
spc_top,timed_endpoints,12104
spc_top,wire_length_um,275310
spc_top_eco1,bench_cycles_per_sample,5
spc_top_eco1,bench_cycles_per_update,80
spc_top_eco1,bench_sample_latency_cycles,10
spc_top_eco1,bench_update_latency_cycles,55
spc_top_eco1,cell_area_um2,1987.4
spc_top_eco1,core_area_um2,118630
spc_top_eco1,die_area_um2,120172
spc_top_eco1,excepted_endpoints,96
spc_top_eco1,exceptions,6
spc_top_eco1,hold_slack_ns,0.007044
spc_top_eco1,max_delays_ns,0.8138
spc_top_eco1,period_ns,0.8138
spc_top_eco1,power_mw,354.499
spc_top_eco1,setup_slack_ns,0.046456
spc_top_eco1,synth_cells,8994
spc_top_eco1,timed_endpoints,12104
spc_top_eco1,wire_length_um,276203
spc_top_k6,bench_cycles_per_sample,5
spc_top_k6,bench_cycles_per_update,80
spc_top_k6,bench_sample_latency_cycles,10
spc_top_k6,bench_update_latency_cycles,55
spc_top_k6,cell_area_um2,1976.33
spc_top_k6,core_area_um2,99988.3
spc_top_k6,die_area_um2,101406
spc_top_k6,excepted_endpoints,96
spc_top_k6,exceptions,6
spc_top_k6,hold_slack_ns,0.000108
spc_top_k6,max_delays_ns,0.8138
spc_top_k6,period_ns,0.8138
spc_top_k6,power_mw,284.166
spc_top_k6,setup_slack_ns,0.044713
spc_top_k6,synth_cells,8972
spc_top_k6,timed_endpoints,12104
spc_top_k6,wire_length_um,251824
