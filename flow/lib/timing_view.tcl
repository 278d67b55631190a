# Block timing view, one corner a session

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage abstract
set previous final

# read the constraints without a driving cell
# The view must not count a driver into its arcs, since the level above has its own.
set ::sdc_no_driver 1
set ::flow_view 1
set ::clock_tree_built 1
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# time the routed block
source tools/hooks/extract.tcl
file mkdir $build_dir/views
write_timing_model -library_name ${design}_$lib_corner $build_dir/views/${design}_[string tolower $lib_corner].lib
