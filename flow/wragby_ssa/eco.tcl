# wragby_ssa timing ECO

source [file dirname [info script]]/setup.tcl
set stage eco
set previous route
set flow_corners {SS FF}
set ::clock_tree_built 1
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# repair the last misses on extracted wires
# Setup keeps 12 ps in hand, because sign-off read the stream inputs 9 ps worse than this stage did
# (run 010). Hold keeps half the placement margin.
set eco_setup_margin 12
set eco_hold_margin [expr {$hold_margin / 2}]
source tools/hooks/routed_repair.tcl

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
