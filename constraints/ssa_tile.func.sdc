# ssa_tile, functional mode

# compute clock
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test controls held off
# Functional mode never shifts, so scan_en is 0 and the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# test_mode reaches no logic in the tile, and functional mode holds it at 0 as the top does.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The top's distribution buffers drive every input and take every output over a short channel wire.
# Timing views are written with no driving cell, so a caller can leave it out.
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# distribution interface
# Every input comes from a register of the top's distribution stage, and every output goes to one, a short
# wire beyond the tile edge. That side is one clock-to-output and one gate or buffer (168 ps at SS in the top
# placement of run 005), so 35% of the period (250 ps) is given to it and the tile keeps the rest for its
# fan-out trees.
source /opt/signoff/sdc.tcl
set distribution [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n window_valid window_swap window_data0* window_data1* accum_pixel* accum_clear
                            weight_valid weight_pe* weight_block* drain_valid drain_pixel* scan_en test_mode scan_in*}]
set tile_outputs [get_ports {drain_result* drain_result_valid scan_out*}]
set_input_delay {*}$distribution -max 250 $tile_inputs
set_input_delay {*}$distribution -min 0 $tile_inputs
set_output_delay {*}$distribution -max 250 $tile_outputs
set_output_delay {*}$distribution -min 0 $tile_outputs
