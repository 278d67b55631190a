# Block abstract

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage abstract
set previous final
source flow/lib/open.tcl

# close the routing layers
# Every layer up to the block's top layer is closed over the die, so that the level above routes over the
# block on higher layers only.
foreach layer $abstract_layers {
    set shape [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
