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
