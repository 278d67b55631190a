# ssa_tile, functional mode

# compute clock
create_clock -name clk -period 666 [get_ports clk]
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
# Every input comes from a register of the top's distribution stage, and every output goes to a register of the
# gather, over the band's wires. Each group's budget is the latest delay outside the pin that the top's own
# paths showed at 666 ps at SS, with 30 ps added for a new top layout, rounded up to 10 ps (specification,
# section "Port budgets"). The scan ports take the strobes' budget.
source /opt/signoff/sdc.tcl
set distribution [at_mean_arrival clk]
set strobe_inputs [get_ports {rst_n window_valid window_swap accum_clear accum_pixel* weight_valid weight_block*
                              drain_valid drain_pixel* scan_en test_mode scan_in*}]
set_input_delay {*}$distribution -max 240 $strobe_inputs
set_input_delay {*}$distribution -min 0 $strobe_inputs
set_input_delay {*}$distribution -max 300 [get_ports weight_pe*]
set_input_delay {*}$distribution -min 0 [get_ports weight_pe*]
set_input_delay {*}$distribution -max 360 [get_ports {window_data0* window_data1*}]
set_input_delay {*}$distribution -min 0 [get_ports {window_data0* window_data1*}]
set gather_outputs [get_ports {drain_result* drain_result_valid scan_out*}]
set_output_delay {*}$distribution -max 300 $gather_outputs
set_output_delay {*}$distribution -min 0 $gather_outputs
