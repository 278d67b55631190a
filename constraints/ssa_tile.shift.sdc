# ssa_tile, scan shift mode

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift controls
# This mode times the shift alone, with every scan flop loading its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode at 1 through the shift, as at the top.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
if {![info exists ::sdc_no_driver] || !$::sdc_no_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# tester interface
# Scan data passes the top's own chain registers next to the tile, so 30% of the shift period is left outside
# at each end. The functional ports keep the same share, so that no endpoint is left open in this mode.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n window_valid window_swap window_data0* window_data1* accum_pixel* accum_clear
                            weight_valid weight_pe* weight_block* drain_valid drain_pixel* scan_en test_mode scan_in*}]
set tile_outputs [get_ports {drain_result* drain_result_valid scan_out*}]
set_input_delay {*}$tester -max 3000 $tile_inputs
set_input_delay {*}$tester -min 0 $tile_inputs
set_output_delay {*}$tester -max 3000 $tile_outputs
set_output_delay {*}$tester -min 0 $tile_outputs
