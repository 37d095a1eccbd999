name,figure,value
duc_partition,bench_dac_samples_per_cycle,1
duc_partition,cell_area_um2,11176.5
duc_partition,core_area_um2,16469.3
duc_partition,die_area_um2,17044.8
duc_partition,excepted_endpoints,312
duc_partition,exceptions,12
duc_partition,hold_slack_ns,0.008616
duc_partition,max_delays_ns,0.678168
duc_partition,period_ns,0.678168
duc_partition,power_mw,15.66
duc_partition,setup_slack_ns,0.010576
duc_partition,synth_cells,70796
duc_partition,timed_endpoints,45710
duc_partition,wire_length_um,258297
duc_partition_full,bench_dac_samples_per_cycle,1
duc_partition_full,cell_area_um2,11176.5
duc_partition_full,core_area_um2,16469.3
duc_partition_full,die_area_um2,17044.8
duc_partition_full,excepted_endpoints,312
duc_partition_full,exceptions,12
duc_partition_full,hold_slack_ns,0.008616
duc_partition_full,max_delays_ns,0.678168
duc_partition_full,period_ns,0.678168
duc_partition_full,power_mw,71.7543
duc_partition_full,setup_slack_ns,0.010776
duc_partition_full,synth_cells,70796
duc_partition_full,timed_endpoints,45710
duc_partition_full,wire_length_um,258297
duc_partition_full_ss,bench_dac_samples_per_cycle,1
duc_partition_full_ss,cell_area_um2,11176.5
duc_partition_full_ss,core_area_um2,16469.3
duc_partition_full_ss,die_area_um2,17044.8
duc_partition_full_ss,excepted_endpoints,312
duc_partition_full_ss,exceptions,12
duc_partition_full_ss,hold_slack_ns,0.008616
duc_partition_full_ss,max_delays_ns,0.678168
duc_partition_full_ss,period_ns,0.678168
duc_partition_full_ss,power_mw,59.3151
duc_partition_full_ss,setup_slack_ns,0.010776
duc_partition_full_ss,synth_cells,70796
duc_partition_full_ss,timed_endpoints,45710
duc_partition_full_ss,wire_length_um,258297
duc_partition_leak,bench_dac_samples_per_cycle,1
duc_partition_leak,cell_area_um2,11176.5
duc_partition_leak,core_area_um2,16469.3
duc_partition_leak,die_area_um2,17044.8
duc_partition_leak,excepted_endpoints,312
duc_partition_leak,exceptions,12
duc_partition_leak,hold_slack_ns,0.008616
duc_partition_leak,max_delays_ns,0.678168
duc_partition_leak,period_ns,0.678168
duc_partition_leak,power_mw,15.3122
duc_partition_leak,setup_slack_ns,0.010776
duc_partition_leak,synth_cells,70796
duc_partition_leak,timed_endpoints,45710
duc_partition_leak,wire_length_um,258297
sardana_duc,bench_dac_samples_per_cycle,1
sardana_duc,cell_area_um2,11180.8
sardana_duc,core_area_um2,23764.5
sardana_duc,die_area_um2,101886
sardana_duc,excepted_endpoints,32
sardana_duc,exceptions,10
sardana_duc,hold_slack_ns,0.012748
sardana_duc,max_delays_ns,0.678168
sardana_duc,period_ns,0.678168
sardana_duc,power_mw,145.688
sardana_duc,setup_slack_ns,0.007614
sardana_duc,synth_cells,60817
sardana_duc,timed_endpoints,43140
sardana_duc,wire_length_um,582887
sardana_duc_eco,bench_dac_samples_per_cycle,1
sardana_duc_eco,cell_area_um2,11180.8
sardana_duc_eco,core_area_um2,23764.5
sardana_duc_eco,die_area_um2,101886
sardana_duc_eco,excepted_endpoints,32
sardana_duc_eco,exceptions,10
sardana_duc_eco,hold_slack_ns,0.012748
sardana_duc_eco,max_delays_ns,0.678168
sardana_duc_eco,period_ns,0.678168
sardana_duc_eco,power_mw,145.689
sardana_duc_eco,setup_slack_ns,0.007607
sardana_duc_eco,synth_cells,60597
sardana_duc_eco,timed_endpoints,43144
sardana_duc_eco,wire_length_um,583089
sardana_duc_full,bench_dac_samples_per_cycle,1
sardana_duc_full,cell_area_um2,11180.8
sardana_duc_full,core_area_um2,23764.5
sardana_duc_full,die_area_um2,101886
sardana_duc_full,excepted_endpoints,32
sardana_duc_full,exceptions,10
sardana_duc_full,hold_slack_ns,0.012748
sardana_duc_full,max_delays_ns,0.678168
sardana_duc_full,period_ns,0.678168
sardana_duc_full,power_mw,394.612
sardana_duc_full,setup_slack_ns,0.007723
sardana_duc_full,synth_cells,60597
sardana_duc_full,timed_endpoints,43144
sardana_duc_full,wire_length_um,583089
sardana_duc_leak,bench_dac_samples_per_cycle,1
sardana_duc_leak,cell_area_um2,11180.8
sardana_duc_leak,core_area_um2,23764.5
sardana_duc_leak,die_area_um2,101886
sardana_duc_leak,excepted_endpoints,32
sardana_duc_leak,exceptions,10
sardana_duc_leak,hold_slack_ns,0.012748
sardana_duc_leak,max_delays_ns,0.678168
sardana_duc_leak,period_ns,0.678168
sardana_duc_leak,power_mw,143.95
sardana_duc_leak,setup_slack_ns,0.007725
sardana_duc_leak,synth_cells,60597
sardana_duc_leak,timed_endpoints,43144
sardana_duc_leak,wire_length_um,583089
sardana_duc_reset,bench_dac_samples_per_cycle,1
sardana_duc_reset,cell_area_um2,11180.8
sardana_duc_reset,core_area_um2,23764.5
sardana_duc_reset,die_area_um2,101886
sardana_duc_reset,excepted_endpoints,32
sardana_duc_reset,exceptions,10
sardana_duc_reset,hold_slack_ns,0.012748
sardana_duc_reset,max_delays_ns,0.678168
sardana_duc_reset,period_ns,0.678168
sardana_duc_reset,power_mw,394.621
sardana_duc_reset,setup_slack_ns,0.007807
sardana_duc_reset,synth_cells,60454
sardana_duc_reset,timed_endpoints,43148
sardana_duc_reset,wire_length_um,584459
sardana_duc_reset_ss,bench_dac_samples_per_cycle,1
sardana_duc_reset_ss,cell_area_um2,11180.8
sardana_duc_reset_ss,core_area_um2,23764.5
sardana_duc_reset_ss,die_area_um2,101886
sardana_duc_reset_ss,excepted_endpoints,32
sardana_duc_reset_ss,exceptions,10
sardana_duc_reset_ss,hold_slack_ns,0.012748
sardana_duc_reset_ss,max_delays_ns,0.678168
sardana_duc_reset_ss,period_ns,0.678168
sardana_duc_reset_ss,power_mw,335.638
sardana_duc_reset_ss,setup_slack_ns,0.007807
sardana_duc_reset_ss,synth_cells,60454
sardana_duc_reset_ss,timed_endpoints,43148
sardana_duc_reset_ss,wire_length_um,584459
sardana_duc_strip,bench_dac_samples_per_cycle,1
sardana_duc_strip,cell_area_um2,11180.8
sardana_duc_strip,core_area_um2,23764.5
sardana_duc_strip,die_area_um2,101886
sardana_duc_strip,excepted_endpoints,32
sardana_duc_strip,exceptions,10
sardana_duc_strip,hold_slack_ns,0.012748
sardana_duc_strip,max_delays_ns,0.678168
sardana_duc_strip,period_ns,0.678168
sardana_duc_strip,power_mw,394.612
sardana_duc_strip,setup_slack_ns,0.007752
sardana_duc_strip,synth_cells,60597
sardana_duc_strip,timed_endpoints,43144
sardana_duc_strip,wire_length_um,583089
sardana_duc_strip_ss,bench_dac_samples_per_cycle,1
sardana_duc_strip_ss,cell_area_um2,11180.8
sardana_duc_strip_ss,core_area_um2,23764.5
sardana_duc_strip_ss,die_area_um2,101886
sardana_duc_strip_ss,excepted_endpoints,32
sardana_duc_strip_ss,exceptions,10
sardana_duc_strip_ss,hold_slack_ns,0.012748
sardana_duc_strip_ss,max_delays_ns,0.678168
sardana_duc_strip_ss,period_ns,0.678168
sardana_duc_strip_ss,power_mw,335.631
sardana_duc_strip_ss,setup_slack_ns,0.007752
sardana_duc_strip_ss,synth_cells,60597
sardana_duc_strip_ss,timed_endpoints,43144
sardana_duc_strip_ss,wire_length_um,583089
sardana_duc_trunk,bench_dac_samples_per_cycle,1
sardana_duc_trunk,cell_area_um2,11180.8
sardana_duc_trunk,core_area_um2,23764.5
sardana_duc_trunk,die_area_um2,101886
sardana_duc_trunk,excepted_endpoints,32
sardana_duc_trunk,exceptions,10
sardana_duc_trunk,hold_slack_ns,0.012748
sardana_duc_trunk,max_delays_ns,0.678168
sardana_duc_trunk,period_ns,0.678168
sardana_duc_trunk,power_mw,394.623
sardana_duc_trunk,setup_slack_ns,0.007546
sardana_duc_trunk,synth_cells,60454
sardana_duc_trunk,timed_endpoints,43148
sardana_duc_trunk,wire_length_um,584455
sardana_duc_trunk_ss,bench_dac_samples_per_cycle,1
sardana_duc_trunk_ss,cell_area_um2,11180.8
sardana_duc_trunk_ss,core_area_um2,23764.5
sardana_duc_trunk_ss,die_area_um2,101886
sardana_duc_trunk_ss,excepted_endpoints,32
sardana_duc_trunk_ss,exceptions,10
sardana_duc_trunk_ss,hold_slack_ns,0.012748
sardana_duc_trunk_ss,max_delays_ns,0.678168
sardana_duc_trunk_ss,period_ns,0.678168
sardana_duc_trunk_ss,power_mw,335.64
sardana_duc_trunk_ss,setup_slack_ns,0.007546
sardana_duc_trunk_ss,synth_cells,60454
sardana_duc_trunk_ss,timed_endpoints,43148
sardana_duc_trunk_ss,wire_length_um,584455
