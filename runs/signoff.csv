name,figure,value
phv_stage,bench_cycles,467
phv_stage,bench_vectors_per_cycle,1
phv_stage,bench_workload_end_ns,383.143
phv_stage,bench_workload_start_ns,135.134
phv_stage,cell_area_um2,4171.59
phv_stage,core_area_um2,9610.1
phv_stage,die_area_um2,10044.2
phv_stage,excepted_endpoints,0
phv_stage,exceptions,8
phv_stage,hold_slack_ns,0.000352
phv_stage,period_ns,0.943
phv_stage,power_mw,19.9558
phv_stage,setup_slack_ns,0.041879
phv_stage,synth_cells,24296
phv_stage,timed_endpoints,40480
phv_stage,wire_length_um,254351
phv_top,bench_cycles,467
phv_top,bench_vectors_per_cycle,1
phv_top,bench_workload_end_ns,383.143
phv_top,bench_workload_start_ns,135.134
phv_top,cell_area_um2,5739.39
phv_top,core_area_um2,122914
phv_top,die_area_um2,125480
phv_top,excepted_endpoints,676
phv_top,exceptions,24
phv_top,hold_slack_ns,0.002998
phv_top,max_delays_ns,31.353
phv_top,period_ns,0.943
phv_top,power_mw,453.938
phv_top,setup_slack_ns,0.020269
phv_top,synth_cells,21521
phv_top,timed_endpoints,93298
phv_top,wire_length_um,876002
