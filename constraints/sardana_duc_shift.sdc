source /opt/signoff/sdc.tcl

# all block clocks are core_clk at the tester rate in shift
create_clock -name core_clk -period 5000 [get_ports core_clk]

# the test-mode mux passes core_clk to cfg_clk_out
create_generated_clock -name cfg_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk_out]

set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock tree slew
set_max_transition 60 -clock_path [all_clocks]

# test mode, clock gates open for shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the link clocks low in shift, while the test-mode mux in each partition passes
# core_clk to the ingest side.
set_case_analysis 0 [get_ports {ing_clk0 ing_clk1 ing_clk2 ing_clk3}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM models have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# tester inputs and outputs, a fifth of the shift period each way
set data_inputs [get_ports {ing*_valid ing*_data[*] sysref scan_in[*]}]
set data_inputs [concat $data_inputs [get_ports -filter "direction == input" s_axi_*]]
set data_outputs [get_ports {dac_i[*] dac_q[*] dac_ovr scan_out[*]}]
set data_outputs [concat $data_outputs [get_ports -filter "direction == output" s_axi_*]]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 1000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Resets are asynchronous and each enters a reset synchronizer, here or in a partition.
# Their wires are bounded to one core cycle, and their release is timed by the synchronizers.
set resets [get_ports {core_rst_n cfg_rst_n ing_rst_n*}]
set_max_delay -ignore_clock_latency 678.168 -from $resets
set_false_path -hold -from $resets
