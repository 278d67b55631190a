model/cells/ICGx2_ASAP7_75t_L.sv
model/macros/fakeram_256x128.v
model/macros/fakeram7_64x256.v
rtl/lib/clock_gate.sv
rtl/lib/reset_sync.sv
rtl/lib/sync_2ff.sv
rtl/lib/sram_256x128.sv
rtl/lib/sram_64x256.sv
rtl/tile/fp8_multiply.sv
rtl/tile/carry_save_adder.sv
rtl/tile/column_add.sv
rtl/tile/window_rf.sv
rtl/tile/pe.sv
rtl/tile/accum_rf.sv
rtl/tile/fp32_convert.sv
rtl/tile/tile_control.sv
rtl/tile/ssa_tile.sv
rtl/top/stream_in.sv
rtl/top/stream_out.sv
rtl/top/activation_feeder.sv
rtl/top/weight_banks.sv
rtl/top/distribution.sv
rtl/top/drain_gather.sv
rtl/top/output_staging.sv
rtl/top/sequencer.sv
rtl/top/ahb_regs.sv
rtl/top/cdc_bridge.sv
rtl/top/wragby_ssa.sv
tb/top/ssa_ref_pkg.sv
tb/top/ssa_engine_pkg.sv
tb/top/wragby_ssa_tb.sv
tb/top/crossing_checks.sv
tb/top/reset_tear.sv
