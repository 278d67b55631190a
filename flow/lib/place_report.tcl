# Placement figures

# take the stage's own parasitics, or estimate them from the placement
if {![info exists stage_parasitics]} { estimate_parasitics -placement }
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build_dir/reports/$stage.paths.txt
report_checks -path_delay min -group_path_count 5 > $build_dir/reports/$stage.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$stage.electrical.txt

# count cells by kind
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 taps 0 slvt 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
dict for {name pattern} $register_files { dict set areas $name 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set kind cells
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        set kind taps
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind ne "cells"} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
    dict for {name pattern} $register_files {
        if {[string match $pattern [$inst getName]]} {
            dict set areas $name [expr {[dict get $areas $name] + $area}]
        }
    }
}

# write the figures
set cells [dict get $counts cells]
set cell_area [dict get $areas cells]
set lines {}
lappend lines [format "setup_wns_ps %.1f" [worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [total_negative_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [worst_slack -min]]
lappend lines [format "cells %d" $cells]
lappend lines [format "taps %d" [dict get $counts taps]]
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "core_area_um2 %.1f" $core_area]
lappend lines [format "utilization_pct %.2f" [expr {100 * ($cell_area + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
lappend lines [format "slvt_share_pct %.2f" [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}]]
dict for {name pattern} $register_files {
    lappend lines [format "${name}_register_file_area_pct %.2f" [expr {100 * [dict get $areas $name] / max($cell_area, 1e-9)}]]
}
foreach {name from to} $path_probes {
    set ends [get_pins -quiet $to]
    set starts [get_pins -quiet $from]
    if {![llength $starts] || ![llength $ends]} { error "path probe $name matches no pins" }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    lappend lines [format "${name}_slack_ps %.1f" [sta::time_sta_ui [[lindex $paths 0] slack]]]
    report_checks -from $starts -to $ends -format full > $build_dir/reports/$stage.$name.txt
}
set report [open $build_dir/reports/$stage.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
