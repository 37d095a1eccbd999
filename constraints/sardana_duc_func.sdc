source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 678.168 [get_ports core_clk]
set_clock_uncertainty -setup 20.345 [get_clocks core_clk]

# cfg_clk is defined on the test-mode mux output instead of the divider register, where the tree
# builder would stop.
set cfg_mux [get_pins u_clocks.u_cfg_mux.u_mux/Y]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_mux
set_clock_uncertainty -setup 40.690 [get_clocks cfg_clk]

# forwarded cfg_clk for the AXI4-Lite master
create_generated_clock -name cfg_clk_out -source $cfg_mux -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 40.690 [get_clocks cfg_clk_out]

# ingest clocks
foreach link {0 1 2 3} {
  create_clock -name ing_clk$link -period 8138.021 [get_ports ing_clk$link]
}
set_clock_uncertainty -setup 244.141 [get_clocks ing_clk*]

set_clock_uncertainty -hold 8 [all_clocks]

# clock tree slew
set_max_transition 60 -clock_path [all_clocks]

# test controls are static in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chip holds the scan inputs low in functional operation. They reach only the SI pins of the
# first flops, which are not sampled while scan_en = 0, and the scan_en gates ahead of the
# partitions. No functional path starts at them because with scan_en = 0 the RTL outputs do not
# depend on them, and make equiv proves the routed block equal to the RTL.
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# ingest links
foreach link {0 1 2 3} {
  set link_inputs [get_ports "ing${link}_valid ing${link}_data[*]"]
  set outside [at_mean_arrival ing_clk$link]
  set_input_delay {*}$outside -max 3700 $link_inputs
  set_input_delay {*}$outside -min 0 $link_inputs
}

# time base, DAC and scan ports
set core_inputs [get_ports {sysref scan_in[*]}]
set core_outputs [get_ports {dac_i[*] dac_q[*] dac_ovr scan_out[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 408.17 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 408.17 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# AXI4-Lite
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 680 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 680 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Resets are asynchronous and each enters a reset synchronizer, here or in a partition.
# Their wires are bounded to one core cycle, and their release is timed by the synchronizers.
set resets [get_ports {core_rst_n cfg_rst_n ing_rst_n*}]
set_max_delay -ignore_clock_latency 678.168 -from $resets
set_false_path -hold -from $resets
