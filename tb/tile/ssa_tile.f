model/cells/ICGx2_ASAP7_75t_L.sv
rtl/lib/clock_gate.sv
rtl/tile/fp8_multiply.sv
rtl/tile/carry_save_adder.sv
rtl/tile/column_add.sv
rtl/tile/window_rf.sv
rtl/tile/pe.sv
rtl/tile/accum_rf.sv
rtl/tile/fp32_convert.sv
rtl/tile/tile_control.sv
rtl/tile/ssa_tile.sv
tb/top/ssa_ref_pkg.sv
tb/tile/ssa_tile_tb.sv
