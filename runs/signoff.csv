name,figure,value
element_partition,bench_latency_cycles,22
element_partition,bench_latency_spread_cycles,0
element_partition,bench_sample_interval_cycles,8
element_partition,cell_area_um2,403307
element_partition,core_area_um2,1.00375e+06
element_partition,die_area_um2,1.02602e+06
element_partition,excepted_endpoints,4614
element_partition,exceptions,4
element_partition,hold_slack_ns,0.082621
element_partition,max_delays_ns,25
element_partition,period_ns,7.407
element_partition,power_mw,13.5038
element_partition,setup_slack_ns,0.202539
element_partition,synth_cells,21303
element_partition,timed_endpoints,14567
element_partition,wire_length_um,1.25783e+06
mistassini_dbf,bench_latency_cycles,22
mistassini_dbf,bench_latency_spread_cycles,0
mistassini_dbf,bench_sample_interval_cycles,8
mistassini_dbf,cell_area_um2,225978
mistassini_dbf,core_area_um2,5.27186e+06
mistassini_dbf,die_area_um2,5.41896e+06
mistassini_dbf,excepted_endpoints,3590
mistassini_dbf,exceptions,9
mistassini_dbf,hold_slack_ns,0.081351
mistassini_dbf,max_delays_ns,42
mistassini_dbf,period_ns,7.407
mistassini_dbf,power_mw,57.7539
mistassini_dbf,setup_slack_ns,0.633191
mistassini_dbf,synth_cells,6915
mistassini_dbf,timed_endpoints,10024
mistassini_dbf,wire_length_um,1.87607e+06
