# wragby_ssa stream input hold

source [file dirname [info script]]/setup.tcl
set stage hold
set previous route
set ::env(FLOW_CORNER) FF
set ::clock_tree_built 1
set open_parasitics extract
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# repair hold at FF alone, on extracted wires
# The stream inputs get their first hold repair here (late_hold_ports in setup.tcl). With the slow and fast
# corners in one session, the registers behind the stream clock gates read about 40 ps late at FF, where
# FF alone puts them within 6 ps of the mean (run 022), and every stream input would take two or three
# needless buffers. This session loads FF alone; the timing ECO that follows repairs setup at SS and leaves
# these inputs' hold as they are.
set eco_rounds 3
set eco_setup_margin 0
set eco_hold_margin $stream_hold_margin
source tools/hooks/routed_repair.tcl

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
