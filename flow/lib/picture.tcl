# Layout picture

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/physical.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
read_def $build_dir/$stage.def

# draw the die about 600 pixels wide
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
file mkdir $build_dir/reports
save_image -resolution [expr {max($width / 600.0, 0.1)}] $build_dir/reports/$stage.png

# draw the spare cells alone
# Every other standard cell is taken out of this session only, so that the groups stand out against the
# macros and the grid.
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution [expr {max($width / 600.0, 0.1)}] $build_dir/reports/$stage.spares.png
