# Hand-off abstract

source flow/$::env(FLOW_BLOCK)/setup.tcl
set build_dir $::env(HANDOFF_LAYOUT)
set previous final
source flow/lib/open.tcl

# close every layer that the level uses
# Signal and supply layers alike are closed over the die, up to the level's supply pin layer, so that the
# level above routes over the block only where it has layers of its own.
set top_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/$design.lef
