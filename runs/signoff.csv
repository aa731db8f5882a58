name,figure,value
salu,bench_aligned_rate,1
salu,bench_cycles,2400
salu,bench_issue_rate,1
salu,bench_operand_latency,6
salu,bench_split_rate,0.5
salu,bench_workload_end_ns,1485.8
salu,bench_workload_start_ns,597
salu,cell_area_um2,18568.4
salu,core_area_um2,69150.8
salu,die_area_um2,71805.6
salu,excepted_endpoints,4804
salu,exceptions,24
salu,hold_slack_ns,0.009571
salu,max_delays_ns,32.2221
salu,period_ns,0.7407
salu,power_mw,223.909
salu,setup_slack_ns,0.029318
salu,synth_cells,86452
salu,timed_endpoints,262438
salu,wire_length_um,1.37737e+06
