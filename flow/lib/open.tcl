# Open the previous stage

source flow/lib/libraries.tcl
read_db $build_dir/$previous.odb
source flow/lib/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
