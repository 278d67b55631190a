# Placement

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage place
set previous floorplan
source flow/lib/open.tcl

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# place globally, driven by timing
global_placement -timing_driven -density $place_density {*}$place_options

# stitch the scan chains
# The chains are stitched into the placed design and only legalized after it: an incremental timing-driven
# placement here re-spread the top and tripled its buffers (runs/005).
if {[info exists near_pin_registers]} { source flow/lib/near_pins.tcl }
if {$scan_chains > 0} { source flow/lib/scan_stitch.tcl }

# repair slew and load, and legalize
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# add the spare cells
# They are sited on the legal placement, since the port buffers still stand at the die's edge before it.
source flow/lib/spares.tcl
detailed_placement

# hold the spares where they stand
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

# repair setup on the legal placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

source flow/lib/place_report.tcl
source flow/lib/save.tcl
