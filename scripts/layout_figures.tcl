# Layout figures of one level

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/physical.tcl
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(CHECK_REPORT)

# sort the instances by kind
# Fill, decap and taps are left out of the cell count and area. Utilization is cells, taps and macros over
# the core, as the flow and sign-off count it.
set counts [dict create cells 0 slvt 0 taps 0 fill 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
dict for {name pattern} $register_files { dict set areas $name 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        dict incr counts fill
        continue
    } else {
        set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    if {$kind ne "cells"} continue
    if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr counts slvt }
    dict for {name pattern} $register_files {
        if {[string match $pattern [$inst getName]]} { dict set areas $name [expr {[dict get $areas $name] + $area}] }
    }
}

# count the synthesized cells
# Every standard-cell instance of the synthesized netlist counts, and macros and tiles do not.
set synthesized 0
set netlist [open $::env(CHECK_SYNTH)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s} $line]} { incr synthesized }
}
close $netlist

# write the figures
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [dict get $areas cells]
set lines {}
lappend lines "cells [dict get $counts cells]"
lappend lines "slvt_cells [dict get $counts slvt]"
lappend lines "taps [dict get $counts taps]"
lappend lines "fill [dict get $counts fill]"
lappend lines "macros [dict get $counts macros]"
lappend lines [format "cell_area_um2 %.1f" $cell_area]
lappend lines [format "core_area_um2 %.1f" $core_area]
lappend lines [format "utilization_pct %.2f" [expr {100 * ($cell_area + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
lappend lines "synthesized_cells $synthesized"
dict for {name pattern} $register_files {
    lappend lines [format "${name}_register_file_area_um2 %.1f" [dict get $areas $name]]
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts "layout-figures: $design figures written to $report_file"
