[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
# the stand-in carrier of carrier_stale.sv takes the place of duc_carrier, with its 17 clear copies fixed
read_verilog -sv -formal carrier_stale.sv partition_mask.sv
read_slang duc_pkg.sv duc_sync.sv duc_reset_sync.sv duc_clock_gate.sv duc_clock_mux.sv duc_ingest_reset.sv duc_ingest_fifo.sv duc_partition_cfg.sv duc_partial_sum.sv duc_partition.sv kit_cells.sv --top duc_partition -Wno-undefined-param-override
prep -top partition_mask

[files]
rtl/duc_pkg.sv
rtl/duc_sync.sv
rtl/duc_reset_sync.sv
rtl/duc_clock_gate.sv
rtl/duc_clock_mux.sv
rtl/duc_ingest_reset.sv
rtl/duc_ingest_fifo.sv
rtl/duc_partition_cfg.sv
rtl/duc_partial_sum.sv
rtl/duc_partition.sv
tb/kit_cells.sv
formal/carrier_stale.sv
formal/partition_mask.sv
