source /opt/signoff/sdc.tcl

# all block clocks are core_clk in shift
create_clock -name core_clk -period 5000 [get_ports core_clk]

# The test-mode mux in the top also puts core_clk on the cfg_clk pin, as a clock in step with it.
# This path is shorter than the divider path and reaches the pin 13 to 22 ps after core_clk at FF
# and up to about 40 ps after at SS. Early edges are taken with no lag.
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_latency -source -early 0 [get_clocks cfg_clk]
set_clock_latency -source -late 45 [get_clocks cfg_clk]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock tree slew
set_max_transition 60 -clock_path [all_clocks]

# test mode, clock gates open for shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ingest link, from the tester through the top
set link_inputs [get_ports {ing_valid ing_data[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1100 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs

# core side and configuration bus, from and to registers in the top strip
set top_inputs [get_ports {core_rst_n sample_tick gain[*] carrier_en[*] nco_sync[*] scan_in[*] cfg_rst_n cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}]
set top_outputs [get_ports {sum_i[*] sum_q[*] cfg_rdata[*]}]
set_input_delay {*}$outside -max 100 $top_inputs
set_input_delay {*}$outside -min -30 $top_inputs
set_output_delay {*}$outside -max 150 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# chain outputs, straight to the block scan_out ports
set_output_delay {*}$outside -max 1100 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The link reset is asynchronous and enters a reset synchronizer on the write clock.
# Its wire is bounded to one core cycle, and its release is timed by the synchronizer.
set_max_delay -ignore_clock_latency 678.168 -from [get_ports ing_rst_n]
set_false_path -hold -from [get_ports ing_rst_n]
