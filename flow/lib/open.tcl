# Open the previous stage

source flow/lib/libraries.tcl
read_db $build_dir/$previous.odb

# load the wires before the constraints
# Once the tree stands, the port budgets count from the register that the SDC picks, when it is read, as the
# one nearest the mean clock arrival. Picked with no wires loaded, that register was up to 33 ps off the mean
# that extraction then gave, and the flow repaired the ports against the wrong budget. open_parasitics names
# the wires of the stage opened: placement estimates, or extraction of a routed layout.
if {[info exists open_parasitics]} {
    source $platform/setRC.tcl
    if {$open_parasitics eq "extract"} {
        source tools/hooks/extract.tcl
    } else {
        estimate_parasitics -placement
    }
}
source flow/lib/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
