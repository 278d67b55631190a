# ssa_tile clock tree

source [file dirname [info script]]/setup.tcl
set stage clock
set previous place
set flow_corners {SS FF}
source flow/lib/open.tcl

# price the tree on M5
# The platform prices clock wires at a mean of 51 ohm/um, while the tile's tree runs on M4 and M5, and M5
# has 19 ohm/um.
set_wire_rc -clock -layer M5

# build the tree
# The specification gives the tile about 300 ps of insertion and at most 60 ps of skew.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 60
set clock_tree_args {}
source tools/hooks/clock_tree.tcl

# hold the spare flip-flops
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# time the ports against the tree
# The port budgets count from the mean arrival at the registers once the tree exists, so the constraints
# are read again, on the tree's estimated wires.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# repair setup at SS, then hold at FF
# Hold is repaired with a margin for the routed wires and for flat timing, which reads hold inside a block
# a few ps worse than the block alone.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# report the tree
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_skew > $build_dir/reports/clock.skew.txt
report_clock_latency > $build_dir/reports/clock.latency.txt
source flow/lib/place_report.tcl
source flow/lib/save.tcl
