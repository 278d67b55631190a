# ssa_tile timing ECO

source [file dirname [info script]]/setup.tcl
set stage eco
set previous route
set flow_corners {SS FF}
set ::clock_tree_built 1
set open_parasitics extract
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# repair the last misses on extracted wires
# Setup keeps 20 ps in hand, so that the tile keeps at least 10 ps at sign-off for a later metal fix. Hold
# keeps half the placement margin, for flat timing at the top.
set eco_rounds 3
set eco_setup_margin 20
set eco_hold_margin [expr {$hold_margin / 2}]
source tools/hooks/routed_repair.tcl

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
