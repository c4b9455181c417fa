name,figure,value
arad_cq,bench_batch_cycles,16384
arad_cq,cell_area_um2,4273.62
arad_cq,core_area_um2,174623
arad_cq,die_area_um2,174628
arad_cq,excepted_endpoints,1056
arad_cq,exceptions,14
arad_cq,hold_slack_ns,0.00833
arad_cq,max_delays_ns,0.909
arad_cq,period_ns,0.909
arad_cq,power_mw,208.208
arad_cq,setup_slack_ns,0.045342
arad_cq,synth_cells,19556
arad_cq,timed_endpoints,22692
arad_cq,wire_length_um,516203
arad_cq_eco,bench_batch_cycles,16384
arad_cq_eco,cell_area_um2,4273.62
arad_cq_eco,core_area_um2,174623
arad_cq_eco,die_area_um2,174628
arad_cq_eco,excepted_endpoints,1056
arad_cq_eco,exceptions,14
arad_cq_eco,hold_slack_ns,0.00833
arad_cq_eco,max_delays_ns,0.909
arad_cq_eco,period_ns,0.909
arad_cq_eco,power_mw,208.208
arad_cq_eco,setup_slack_ns,0.045342
arad_cq_eco,synth_cells,19604
arad_cq_eco,timed_endpoints,22692
arad_cq_eco,wire_length_um,516769
cq_partition,bench_batch_cycles,16384
cq_partition,cell_area_um2,3259.64
cq_partition,core_area_um2,22364.8
cq_partition,die_area_um2,22364.8
cq_partition,excepted_endpoints,0
cq_partition,exceptions,2
cq_partition,hold_slack_ns,0.004603
cq_partition,period_ns,0.909
cq_partition,power_mw,45.0135
cq_partition,setup_slack_ns,0.031528
cq_partition,synth_cells,17289
cq_partition,timed_endpoints,20044
cq_partition,wire_length_um,221261
