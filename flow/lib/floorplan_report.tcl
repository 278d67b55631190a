# Floorplan figures

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lines {}
lappend lines [format "die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
lappend lines [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
lappend lines [format "instances %d, cell area %.1f um2, macro area %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]
lappend lines [format "utilization %.2f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
file mkdir $build_dir/reports
set report [open $build_dir/reports/$stage.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
