name,figure,value
duc_partition,bench_dac_samples_per_cycle,1
duc_partition,cell_area_um2,11249.6
duc_partition,core_area_um2,16469.3
duc_partition,die_area_um2,17044.8
duc_partition,excepted_endpoints,312
duc_partition,exceptions,12
duc_partition,hold_slack_ns,0.010876
duc_partition,max_delays_ns,0.678168
duc_partition,period_ns,0.678168
duc_partition,power_mw,15.863
duc_partition,setup_slack_ns,0.017309
duc_partition,synth_cells,70796
duc_partition,timed_endpoints,45710
duc_partition,wire_length_um,264628
sardana_duc,bench_dac_samples_per_cycle,1
sardana_duc,cell_area_um2,11294.9
sardana_duc,core_area_um2,23764.5
sardana_duc,die_area_um2,101886
sardana_duc,excepted_endpoints,32
sardana_duc,exceptions,10
sardana_duc,hold_slack_ns,0.012661
sardana_duc,max_delays_ns,0.678168
sardana_duc,period_ns,0.678168
sardana_duc,power_mw,147.255
sardana_duc,setup_slack_ns,0.008251
sardana_duc,synth_cells,60817
sardana_duc,timed_endpoints,43140
sardana_duc,wire_length_um,582917
