# Detailed route

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage route
set previous groute
set flow_corners {SS FF}
set ::clock_tree_built 1
set open_parasitics placement
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# route the guides
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route.drc.rpt -verbose 1

# save before extraction, which drops the router's patches
source flow/lib/save.tcl
source flow/lib/routed_report.tcl
