# wragby_ssa timing ECO

source [file dirname [info script]]/setup.tcl
set stage eco
set previous route
set flow_corners {SS FF}
set ::clock_tree_built 1
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# repair the last misses on extracted wires
# Each round repairs setup at SS and hold at FF, routes the changed nets again and extracts; a round that
# loses slack is taken back. Setup keeps 12 ps in hand, because sign-off read the stream inputs 9 ps worse
# than this stage did (run 010). Hold keeps half the placement margin.
repair_routed_timing -rounds 3 -setup_margin 12 -hold_margin [expr {$hold_margin / 2}] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
