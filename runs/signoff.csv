name,figure,value
element_partition,bench_latency_cycles,22
element_partition,bench_latency_spread_cycles,0
element_partition,bench_sample_interval_cycles,8
element_partition,cell_area_um2,400516
element_partition,core_area_um2,1.00882e+06
element_partition,die_area_um2,1.03117e+06
element_partition,excepted_endpoints,4614
element_partition,exceptions,4
element_partition,hold_slack_ns,0.075224
element_partition,max_delays_ns,25
element_partition,period_ns,7.407
element_partition,power_mw,14.042
element_partition,setup_slack_ns,0.12908
element_partition,synth_cells,21303
element_partition,timed_endpoints,14567
element_partition,wire_length_um,1.25276e+06
mistassini_dbf,bench_latency_cycles,22
mistassini_dbf,bench_latency_spread_cycles,0
mistassini_dbf,bench_sample_interval_cycles,8
mistassini_dbf,cell_area_um2,207018
mistassini_dbf,core_area_um2,5.29312e+06
mistassini_dbf,die_area_um2,5.44044e+06
mistassini_dbf,excepted_endpoints,3600
mistassini_dbf,exceptions,9
mistassini_dbf,hold_slack_ns,0.059429
mistassini_dbf,max_delays_ns,42
mistassini_dbf,period_ns,7.407
mistassini_dbf,power_mw,61.3406
mistassini_dbf,setup_slack_ns,0.34843
mistassini_dbf,synth_cells,6915
mistassini_dbf,timed_endpoints,10031
mistassini_dbf,wire_length_um,1.80253e+06
