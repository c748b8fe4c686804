name,figure,value
element_partition,bench_latency_cycles,22
element_partition,bench_latency_spread_cycles,0
element_partition,bench_sample_interval_cycles,8
element_partition,cell_area_um2,402891
element_partition,core_area_um2,1.00882e+06
element_partition,die_area_um2,1.03117e+06
element_partition,excepted_endpoints,4610
element_partition,exceptions,4
element_partition,hold_slack_ns,0.076872
element_partition,max_delays_ns,25
element_partition,period_ns,7.407
element_partition,power_mw,14.3751
element_partition,setup_slack_ns,0.134305
element_partition,synth_cells,21303
element_partition,timed_endpoints,14565
element_partition,wire_length_um,1.24818e+06
