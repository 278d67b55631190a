# wragby_ssa, scan shift mode

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# shift controls
# This mode times the shift alone, with every scan flop loading its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test mode through the shift, which bypasses the rst_n synchronizer; scan_en, held at 1 above,
# opens every clock gate.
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

# SRAM typical views
# Both SRAMs have a typical Liberty view only, so their own delays take a 10% derate at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# tester interface on clk
# The tester drives and samples every port at 30% of the shift period, so that no endpoint is left open.
# Budgets count from the top's own register nearest the mean arrival, as in the top's sign-off, where the tiles
# are blocks. Flat timing of both levels, whose tile flip-flops would join that mean, names the top's register in
# ::sdc_reference_clk.
if {[info exists ::sdc_reference_clk]} {
    set compute [list -clock clk -reference_pin [get_pins $::sdc_reference_clk]]
} else {
    set compute [at_mean_arrival clk]
}
set compute_inputs [get_ports {activation_valid activation_data* weight_valid weight_data* result_ready
                                scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set compute_outputs [get_ports {activation_ready weight_ready result_valid result_data*
                                 scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute -max 3000 $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max 3000 $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# tester interface on hclk
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* scan_in[8]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# fabric reset
# As in functional mode, hresetn is released synchronously to hclk and may fall at any time. The tester's budget
# times its rise.
set_input_delay {*}$fabric -max 3000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# Its fall is bounded by one hclk period of this mode, counted from the edge that the tester's budget counts from,
# as in functional mode (constraints/wragby_ssa.func.sdc).
set_max_delay 10000 -ignore_clock_latency -fall_from [get_ports hresetn]
# The fall has no fixed relation to hclk, so it has no hold requirement.
set_false_path -hold -fall_from [get_ports hresetn]

# compute-domain reset
# In test mode rst_n bypasses its synchronizer, but the tester still changes it with no fixed relation to the
# clock edge, so it keeps the functional bound of one functional clk period (695 ps, constraints/wragby_ssa.func.sdc).
set functional_period 695
set_max_delay $functional_period -ignore_clock_latency -from [get_ports rst_n]
# It is held steady through a shift, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# command crossing, hclk to clk
# The crossings keep their functional bound of one clk period, since their wires are the same in this mode.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No chain crosses between the clocks, so no path between them needs hold.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# status crossing, clk to hclk
# Bounded as the command crossing.
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No chain crosses between the clocks, so no path between them needs hold.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
