source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 678.168 [get_ports core_clk]
set_clock_uncertainty -setup 20.345 [get_clocks core_clk]

# cfg_clk is core_clk divided by two in the top, and its edges fall on core_clk edges. Through the
# divider and the cfg_clk trunk it reaches this pin 46 to 54 ps after core_clk at FF and about
# 100 ps after at SS. The early source latency takes the least lag and the late one the most.
create_clock -name cfg_clk -period 1356.337 -waveform {0 678.168} [get_ports cfg_clk]
set_clock_latency -source -early 40 [get_clocks cfg_clk]
set_clock_latency -source -late 110 [get_clocks cfg_clk]
set_clock_uncertainty -setup 40.690 [get_clocks cfg_clk]

# ing_clk
create_clock -name ing_clk -period 8138.021 [get_ports ing_clk]
set_clock_uncertainty -setup 244.141 [get_clocks ing_clk]

set_clock_uncertainty -hold 8 [all_clocks]

# clock tree slew
set_max_transition 60 -clock_path [all_clocks]

# test controls are static in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ingest link, passed straight through the top
set link_inputs [get_ports {ing_valid ing_data[*]}]
set outside [at_mean_arrival ing_clk]
set_input_delay {*}$outside -max 3800 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# core side, from the send registers and to the sum registers in the top strip
set core_inputs [get_ports {core_rst_n sample_tick gain[*] carrier_en[*] nco_sync[*] scan_in[*]}]
set core_outputs [get_ports {sum_i[*] sum_q[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 100 $core_inputs
set_input_delay {*}$outside -min -30 $core_inputs
set_output_delay {*}$outside -max 150 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# chain outputs, straight to the block scan_out ports
set_output_delay {*}$outside -max 510 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# configuration bus
set cfg_inputs [get_ports {cfg_rst_n cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_rdata[*]}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 100 $cfg_inputs
set_input_delay {*}$outside -min -30 $cfg_inputs
set_output_delay {*}$outside -max 150 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# The link reset is asynchronous and enters a reset synchronizer on the write clock.
# Its wire is bounded to one core cycle, and its release is timed by the synchronizer.
set_max_delay -ignore_clock_latency 678.168 -from [get_ports ing_rst_n]
set_false_path -hold -from [get_ports ing_rst_n]

# Only Gray pointers and resets through synchronizers cross between ing_clk and core_clk, together
# with FIFO words that are read after their pointer has passed. Each crossing is bounded to one core
# cycle without a hold check.
set_max_delay -ignore_clock_latency 678.168 -from [get_clocks ing_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 678.168 -from [get_clocks core_clk] -to [get_clocks ing_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ing_clk]
