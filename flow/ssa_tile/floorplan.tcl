# ssa_tile floorplan

source [file dirname [info script]]/setup.tcl
set stage floorplan

# read the netlist
source flow/lib/physical.tcl
source flow/lib/libraries.tcl
read_verilog $netlist
link_design $design
source flow/lib/constraints.tcl
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# make the die and rows
# The outline is frozen at 87.696 x 66.420 um, so the core inside the 1.08 um margin is a fixed count of
# sites and rows, and the start utilization is measured in it.
set sites 1584
set rows 238
source tools/hooks/floorplan_rows.tcl
source $platform/openRoad/make_tracks.tcl
source tools/hooks/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set die [$block getDieArea]

# place the pins
source flow/lib/fixed_pins.tcl

# insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# build the power grid
source flow/lib/block_grid.tcl

# swap in scan flops
source flow/lib/scan_swap.tcl

source flow/lib/floorplan_report.tcl
source flow/lib/save.tcl
