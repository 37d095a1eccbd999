name,figure,value
duc_partition,bench_dac_samples_per_cycle,1
duc_partition,cell_area_um2,11203.4
duc_partition,core_area_um2,16775.2
duc_partition,die_area_um2,17356
duc_partition,excepted_endpoints,296
duc_partition,exceptions,12
duc_partition,hold_slack_ns,0.009174
duc_partition,max_delays_ns,0.678168
duc_partition,period_ns,0.678168
duc_partition,power_mw,15.8519
duc_partition,setup_slack_ns,0.014628
duc_partition,synth_cells,70793
duc_partition,timed_endpoints,45710
duc_partition,wire_length_um,293460
