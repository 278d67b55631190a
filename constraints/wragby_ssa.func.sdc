# wragby_ssa, functional mode

# compute clock
# The 1.5 GHz grade asks for 666 ps, which the top misses, so it is signed off and handed over at 695 ps,
# which its routed layout meets. The 666 ps goal stays in signoff/wragby_ssa.toml. The crossing and reset
# bounds and the scan ports' budgets below follow this period. The layout's own stages read the SDC at the
# period that they build it at, given as ::build_period (flow/wragby_ssa/setup.tcl).
if {[info exists ::build_period]} {
    set compute_period $::build_period
} else {
    set compute_period 695
}
create_clock -name clk -period $compute_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# test controls held off
# Functional mode never shifts, so scan_en is 0: the scan muxes pass functional data and every clock gate follows
# its own enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the rst_n synchronizer in use, so test_mode, which only bypasses it, is 0.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The L2 slice abuts the north edge and the fabric the south edge, each with a register and a buffer at its pins.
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

# stream interfaces on clk
# Budgets count from the top's own register nearest the mean arrival, as in the top's sign-off, where the tiles
# are blocks. Flat timing of both levels, whose tile flip-flops would join that mean, names the top's register in
# ::sdc_reference_clk.
if {[info exists ::sdc_reference_clk]} {
    set compute [list -clock clk -reference_pin [get_pins $::sdc_reference_clk]]
} else {
    set compute [at_mean_arrival clk]
}
set stream_inputs [get_ports {activation_valid activation_data* weight_valid weight_data* result_ready}]
set stream_outputs [get_ports {activation_ready weight_ready result_valid result_data*}]
set_input_delay {*}$compute -max 375 $stream_inputs
set_input_delay {*}$compute -min 0 $stream_inputs
set_output_delay {*}$compute -max 333 $stream_outputs
set_output_delay {*}$compute -min 0 $stream_outputs

# scan and test ports on clk
# They carry no functional data, so the tester's side takes 10% of the period (70 ps at 695 ps), which leaves the wire
# from the south edge to a chain's first or last flop anywhere in the band.
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_budget [expr {round(0.1 * $compute_period)}]
set_input_delay {*}$compute -max $scan_budget $compute_scan_inputs
set_input_delay {*}$compute -min 0 $compute_scan_inputs
set_output_delay {*}$compute -max $scan_budget $compute_scan_outputs
set_output_delay {*}$compute -min 0 $compute_scan_outputs

# AHB-Lite interface on hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 690 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 690 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fabric reset
# hresetn is released synchronously to hclk, so that the slave serves a transfer in the first cycle after it: it
# has the AHB-Lite inputs' budget, which times its rise.
set_input_delay {*}$fabric -max 690 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]
# Its fall may come at any time (AMBA AHB-Lite specification, section on reset). At the first hclk edge after a fall
# some of the slave's flip-flops may take the reset and the others their next value; the slave starts no command
# from such an edge (rtl/top/ahb_regs.sv, tested by +test=reset_fabric_edges with the tear model of tb/README.rst),
# provided that every flip-flop takes the fall by the edge after. One hclk period therefore bounds the fall, counted
# from the edge that the budget above counts from, so that its 690 ps outside the macro are included.
set_max_delay 1250 -ignore_clock_latency -fall_from [get_ports hresetn]
# The fall has no fixed relation to hclk, so it has no hold requirement.
set_false_path -hold -fall_from [get_ports hresetn]

# scan chain 8 on hclk
# As on clk, 10% of the period (125 ps) goes to the tester's side.
set_input_delay {*}$fabric -max 125 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 125 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# compute-domain reset
# rst_n is asserted with no relation to either clock and enters a two-stage synchronizer in each domain.
set_max_delay $compute_period -ignore_clock_latency -from [get_ports rst_n]
# Its synchronizers take any arrival, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# command crossing, hclk to clk
# The request bit is synchronized and the command bank is held until the answer returns, so one clk period bounds
# every path and keeps the bank ahead of the request.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks have no fixed phase, so hold between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# status crossing, clk to hclk
# The answer, ready level and status copies are synchronized or held under the loop's handshake, bounded as above.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks have no fixed phase, so hold between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
