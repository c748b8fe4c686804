name,figure,value
element_partition,bench_latency_cycles,22
element_partition,bench_latency_spread_cycles,0
element_partition,bench_sample_interval_cycles,8
element_partition,cell_area_um2,409408
element_partition,core_area_um2,1.00375e+06
element_partition,die_area_um2,1.02602e+06
element_partition,excepted_endpoints,4832
element_partition,exceptions,4
element_partition,hold_slack_ns,0.084067
element_partition,max_delays_ns,25
element_partition,period_ns,7.407
element_partition,power_mw,13.3482
element_partition,setup_slack_ns,0.185309
element_partition,synth_cells,21371
element_partition,timed_endpoints,14500
element_partition,wire_length_um,1.29641e+06
element_partition_eco,bench_latency_cycles,22
element_partition_eco,bench_latency_spread_cycles,0
element_partition_eco,bench_sample_interval_cycles,8
element_partition_eco,cell_area_um2,404063
element_partition_eco,core_area_um2,1.00375e+06
element_partition_eco,die_area_um2,1.02602e+06
element_partition_eco,excepted_endpoints,4622
element_partition_eco,exceptions,4
element_partition_eco,hold_slack_ns,0.079667
element_partition_eco,max_delays_ns,25
element_partition_eco,period_ns,7.407
element_partition_eco,power_mw,13.5437
element_partition_eco,setup_slack_ns,0.13715
element_partition_eco,synth_cells,21107
element_partition_eco,timed_endpoints,14591
element_partition_eco,wire_length_um,1.26493e+06
mistassini_dbf,bench_latency_cycles,22
mistassini_dbf,bench_latency_spread_cycles,0
mistassini_dbf,bench_sample_interval_cycles,8
mistassini_dbf,cell_area_um2,228010
mistassini_dbf,core_area_um2,5.27186e+06
mistassini_dbf,die_area_um2,5.41896e+06
mistassini_dbf,excepted_endpoints,4155
mistassini_dbf,exceptions,9
mistassini_dbf,hold_slack_ns,0.060519
mistassini_dbf,max_delays_ns,42
mistassini_dbf,period_ns,7.407
mistassini_dbf,power_mw,57.7093
mistassini_dbf,setup_slack_ns,0.580754
mistassini_dbf,synth_cells,7113
mistassini_dbf,timed_endpoints,9791
mistassini_dbf,wire_length_um,1.91215e+06
mistassini_dbf_eco,bench_latency_cycles,22
mistassini_dbf_eco,bench_latency_spread_cycles,0
mistassini_dbf_eco,bench_sample_interval_cycles,8
mistassini_dbf_eco,cell_area_um2,225978
mistassini_dbf_eco,core_area_um2,5.27186e+06
mistassini_dbf_eco,die_area_um2,5.41896e+06
mistassini_dbf_eco,excepted_endpoints,3590
mistassini_dbf_eco,exceptions,9
mistassini_dbf_eco,hold_slack_ns,0.081351
mistassini_dbf_eco,max_delays_ns,42
mistassini_dbf_eco,period_ns,7.407
mistassini_dbf_eco,power_mw,57.9133
mistassini_dbf_eco,setup_slack_ns,0.633191
mistassini_dbf_eco,synth_cells,6915
mistassini_dbf_eco,timed_endpoints,10024
mistassini_dbf_eco,wire_length_um,1.87607e+06
