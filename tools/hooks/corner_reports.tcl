# Timing by corner (report hook)
# Sourced with build_dir and stage set: writes each corner's hold paths, skew and latency, and sets
# corner_lines to its worst setup and hold slack. -scene is the place-and-route tool's own option.
set corner_lines {}
foreach name [lmap scene [sta::scenes] { $scene name }] {
    lappend corner_lines [format "setup_wns_ps_%s %.1f" $name [worst_slack -max -scene $name]]
    lappend corner_lines [format "hold_wns_ps_%s %.1f" $name [worst_slack -min -scene $name]]
    report_checks -path_delay min -group_path_count 10 -scene $name > $build_dir/reports/$stage.hold_$name.txt
    report_clock_skew -scene $name -include_internal_latency > $build_dir/reports/$stage.skew_$name.txt
    report_clock_latency -scene $name -include_internal_latency > $build_dir/reports/$stage.latency_$name.txt
}
