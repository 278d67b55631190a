# Global route

source flow/$::env(FLOW_BLOCK)/setup.tcl
set stage groute
set previous clock
set flow_corners {SS FF}
set ::clock_tree_built 1
set open_parasitics placement
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# route on gcells
# Every routing layer keeps a quarter of its tracks for the detailed router's own detours.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt -congestion_iterations 100

# judge timing on the routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build_dir/reports/groute.before.paths.txt
puts [format "groute: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# repair setup and hold on the routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt

# report the routes
estimate_parasitics -global_routing
set stage_parasitics global_routing
report_clock_skew > $build_dir/reports/groute.skew.txt
report_clock_latency > $build_dir/reports/groute.latency.txt
source flow/lib/place_report.tcl
source flow/lib/save.tcl
