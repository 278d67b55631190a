# Routed figures

# count the router's markers
file mkdir $build_dir/reports
set route_check_file $build_dir/reports/$stage.drc.rpt
source tools/hooks/route_check.tcl
set markers 0
if {[file exists $build_dir/reports/$stage.drc.rpt]} {
    set drc_file [open $build_dir/reports/$stage.drc.rpt]
    foreach line [split [read $drc_file] \n] { if {[string match "violation type*" [string trim $line]]} { incr markers } }
    close $drc_file
}

# extract and time each corner
source tools/hooks/extract.tcl
set stage_parasitics extracted
source tools/hooks/corner_reports.tcl
source flow/lib/place_report.tcl
set report [open $build_dir/reports/$stage.txt a]
puts $report [join [list "router_markers $markers" {*}$corner_lines] \n]
close $report
puts [join [list "router_markers $markers" {*}$corner_lines] \n]
