# Constraints and parasitics

# read the functional constraints
# A level whose layout is built at another period than it is signed off at names that period as layout_period,
# which its stages give the SDC as ::build_period. Block views keep the SDC's own period.
if {[info exists ::layout_period] && !([info exists ::flow_view] && $::flow_view)} {
    set ::build_period $::layout_period
}
read_sdc $sdc_file
unset -nocomplain ::build_period

# free the scan controls
# Sign-off holds scan_en and test_mode by case analysis in each mode. The flow times them free, so that shift
# paths get hold repair and scan_en gets its buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]

# bound the scan controls by the shift period
# Both only change between shifts, so their setup is that of the 10 ns shift clock, not of clk. Block views
# leave this out, so that they keep the port's own checks.
if {![info exists ::flow_view] || !$::flow_view} {
    set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

# load the wire models
source $platform/setRC.tcl

# bar cells
# The same cells as in synthesis, and the scan flops and clock gates that the netlist already holds stay.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
