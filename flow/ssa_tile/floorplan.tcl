# ssa_tile floorplan

source [file dirname [info script]]/setup.tcl
set stage floorplan

# read the netlist
source flow/lib/physical.tcl
source flow/lib/libraries.tcl
read_verilog $netlist
link_design $design
source flow/lib/constraints.tcl

# size the core
source flow/lib/core_size.tcl

# make the die and rows
set site_width 0.054
set row_height 0.27
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
source tools/hooks/floorplan_rows.tcl
source $platform/openRoad/make_tracks.tcl
source tools/hooks/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# place the pins
source flow/lib/edge_pins.tcl

# insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# build the power grid
source flow/lib/block_grid.tcl

# swap in scan flops
source flow/lib/scan_swap.tcl

source flow/lib/floorplan_report.tcl
source flow/lib/save.tcl
