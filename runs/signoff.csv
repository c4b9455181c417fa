name,figure,value
cq_partition,bench_batch_cycles,16384
cq_partition,cell_area_um2,3364.26
cq_partition,core_area_um2,28362.2
cq_partition,die_area_um2,28362.2
cq_partition,excepted_endpoints,0
cq_partition,exceptions,2
cq_partition,hold_slack_ns,0.000628
cq_partition,period_ns,0.909
cq_partition,power_mw,45.395
cq_partition,setup_slack_ns,0.017243
cq_partition,synth_cells,17261
cq_partition,timed_endpoints,20044
cq_partition,wire_length_um,251728
