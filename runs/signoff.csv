name,figure,value
eresma_bank-base,bench_insertions_per_kcycle,1875
eresma_bank-base,bench_lookup_latency_cycles,5
eresma_bank-base,cell_area_um2,3141.98
eresma_bank-base,core_area_um2,11765.9
eresma_bank-base,die_area_um2,11959.8
eresma_bank-base,excepted_endpoints,0
eresma_bank-base,exceptions,1
eresma_bank-base,hold_slack_ns,0.001236
eresma_bank-base,period_ns,1.111
eresma_bank-base,power_mw,22.8774
eresma_bank-base,setup_slack_ns,0.03327
eresma_bank-base,synth_cells,19705
eresma_bank-base,timed_endpoints,17756
eresma_bank-base,wire_length_um,137350
eresma_bank-final,bench_insertions_per_kcycle,1875
eresma_bank-final,bench_lookup_latency_cycles,5
eresma_bank-final,cell_area_um2,4016.02
eresma_bank-final,core_area_um2,11765.9
eresma_bank-final,die_area_um2,11959.8
eresma_bank-final,excepted_endpoints,0
eresma_bank-final,exceptions,1
eresma_bank-final,hold_slack_ns,0.007315
eresma_bank-final,period_ns,1.111
eresma_bank-final,power_mw,23.9117
eresma_bank-final,setup_slack_ns,0.023268
eresma_bank-final,synth_cells,25792
eresma_bank-final,timed_endpoints,21490
eresma_bank-final,wire_length_um,195481
eresma_btb-base,bench_insertions_per_kcycle,1875
eresma_btb-base,bench_lookup_latency_cycles,5
eresma_btb-base,cell_area_um2,3243.9
eresma_btb-base,core_area_um2,99716.7
eresma_btb-base,die_area_um2,99958.1
eresma_btb-base,excepted_endpoints,312
eresma_btb-base,exceptions,12
eresma_btb-base,hold_slack_ns,0.009775
eresma_btb-base,max_delays_ns,1.111
eresma_btb-base,multicycles,3
eresma_btb-base,period_ns,1.111
eresma_btb-base,power_mw,122.927
eresma_btb-base,setup_slack_ns,0.007614
eresma_btb-base,synth_cells,15481
eresma_btb-base,timed_endpoints,15314
eresma_btb-base,wire_length_um,341603
eresma_btb-final,bench_insertions_per_kcycle,1875
eresma_btb-final,bench_lookup_latency_cycles,5
eresma_btb-final,cell_area_um2,3209.34
eresma_btb-final,core_area_um2,99716.7
eresma_btb-final,die_area_um2,99958.1
eresma_btb-final,excepted_endpoints,312
eresma_btb-final,exceptions,12
eresma_btb-final,hold_slack_ns,0.003088
eresma_btb-final,max_delays_ns,1.111
eresma_btb-final,multicycles,3
eresma_btb-final,period_ns,1.111
eresma_btb-final,power_mw,127.121
eresma_btb-final,setup_slack_ns,0.009065
eresma_btb-final,synth_cells,15227
eresma_btb-final,timed_endpoints,15314
eresma_btb-final,wire_length_um,341988
