# Fill and final database

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage final
set previous eco
set flow_corners {SS FF}
set ::clock_tree_built 1
set open_parasitics extract
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# fill the rows
# Every row is filled, so that the wells and rails run unbroken. Each flavour's fillers are offered, since a
# filler must match the implant of the cells beside it.
set fillers {}
foreach flavour {L R SL} {
    lappend fillers {*}[lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { string cat $name _ASAP7_75t_ $flavour }]
}
filler_placement $fillers
global_connect
check_placement

# mend markers left by the fill
source tools/hooks/finish_route.tcl
puts "final: $route_markers_left router markers after fill"

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
