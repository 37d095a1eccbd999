# spare flops that releases 1.2 and 1.6 put to use, and the registers of the patched netlist that they
# hold; capture_failed keeps its cell, whose synthesized name follows its reset value
spare_7_9 u_clocks.u_cfg_core_sync.stage[0]$_DFF_P_
spare_20_9 u_clocks.u_cfg_core_sync.stage[1]$_DFF_P_
spare_9_9 u_regs.command_cut$_DFFE_PP_
spare_8_9 u_scheduler.ramp_skip$_DFF_P_
\u_regs.capture_failed$_SDFFE_PP0P_ u_regs.capture_failed$_SDFFE_PP1P_
