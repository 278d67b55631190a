# Routed figures

# count the router's markers
file mkdir $build_dir/reports
detailed_route -check_only -output_drc $build_dir/reports/$stage.drc.rpt -verbose 0
set markers 0
if {[file exists $build_dir/reports/$stage.drc.rpt]} {
    set drc_file [open $build_dir/reports/$stage.drc.rpt]
    foreach line [split [read $drc_file] \n] { if {[string match "violation type*" [string trim $line]]} { incr markers } }
    close $drc_file
}

# extract and time each corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set stage_parasitics extracted
set corner_lines {}
foreach name [lmap scene [sta::scenes] { $scene name }] {
    lappend corner_lines [format "setup_wns_ps_%s %.1f" $name [worst_slack -max -scene $name]]
    lappend corner_lines [format "hold_wns_ps_%s %.1f" $name [worst_slack -min -scene $name]]
    report_checks -path_delay min -group_path_count 10 -scene $name > $build_dir/reports/$stage.hold_$name.txt
    report_clock_skew -scene $name -include_internal_latency > $build_dir/reports/$stage.skew_$name.txt
    report_clock_latency -scene $name -include_internal_latency > $build_dir/reports/$stage.latency_$name.txt
}
source flow/lib/place_report.tcl
set report [open $build_dir/reports/$stage.txt a]
puts $report [join [list "router_markers $markers" {*}$corner_lines] \n]
close $report
puts [join [list "router_markers $markers" {*}$corner_lines] \n]
