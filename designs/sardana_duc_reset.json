{
  "top": "sardana_duc",
  "files": [
    "build/reset_eco/src/rtl/duc_pkg.sv",
    "build/reset_eco/src/rtl/duc_coef_pkg.sv",
    "build/reset_eco/src/rtl/duc_sync.sv",
    "build/reset_eco/src/rtl/duc_reset_sync.sv",
    "build/reset_eco/src/rtl/duc_clock_gate.sv",
    "build/reset_eco/src/rtl/duc_clock_mux.sv",
    "build/reset_eco/src/rtl/duc_multiplier.sv",
    "build/reset_eco/src/rtl/duc_ingest_reset.sv",
    "build/reset_eco/src/rtl/duc_ingest_fifo.sv",
    "build/reset_eco/src/rtl/duc_partition_cfg.sv",
    "build/reset_eco/src/rtl/duc_hb1.sv",
    "build/reset_eco/src/rtl/duc_hb2.sv",
    "build/reset_eco/src/rtl/duc_poly3.sv",
    "build/reset_eco/src/rtl/duc_nco.sv",
    "build/reset_eco/src/rtl/duc_mixer.sv",
    "build/reset_eco/src/rtl/duc_gain.sv",
    "build/reset_eco/src/rtl/duc_carrier.sv",
    "build/reset_eco/src/rtl/duc_partial_sum.sv",
    "build/reset_eco/src/rtl/duc_partition.sv",
    "build/reset_eco/src/rtl/duc_sram_256x64.sv",
    "build/reset_eco/src/rtl/duc_queue_64x64.sv",
    "build/reset_eco/src/rtl/duc_clocks.sv",
    "build/reset_eco/src/rtl/duc_axi_regs.sv",
    "build/reset_eco/src/rtl/duc_queue.sv",
    "build/reset_eco/src/rtl/duc_scheduler.sv",
    "build/reset_eco/src/rtl/duc_ramp_player.sv",
    "build/reset_eco/src/rtl/duc_sum.sv",
    "build/reset_eco/src/rtl/duc_equalizer.sv",
    "build/reset_eco/src/rtl/duc_overrange.sv",
    "build/reset_eco/src/rtl/duc_capture.sv",
    "build/reset_eco/src/rtl/sardana_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "ing_clk0",
      "period_ns": 8.138021,
      "target_ns": 8.138021
    },
    {
      "port": "ing_clk1",
      "period_ns": 8.138021,
      "target_ns": 8.138021
    },
    {
      "port": "ing_clk2",
      "period_ns": 8.138021,
      "target_ns": 8.138021
    },
    {
      "port": "ing_clk3",
      "period_ns": 8.138021,
      "target_ns": 8.138021
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ing_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "ing_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "ing_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ing_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duc_tb",
    "files": [
      "build/reset_eco/src/tb/duc_tb_axi.sv",
      "build/reset_eco/src/tb/duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1_same_timestamp",
      "+test=r8_reversal",
      "+test=r9_wrap",
      "+test=r2_axi_core_reset",
      "+test=r3_resets",
      "+test=reset_lengths +verilator+rand+reset+2 +verilator+seed+244",
      "+test=axi_map",
      "+test=queue_events",
      "+test=overrange_capture",
      "+test=ingest_errors",
      "+test=ramp_loads"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/duc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "duc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sardana_duc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
