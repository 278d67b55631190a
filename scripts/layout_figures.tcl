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

# list the spare cells and the logic they serve
# A free spare keeps every input on its own group's tie net and its outputs open. A spare that a functional
# ECO used has every input on a logic net and its output loaded. Its location is compared with the placement
# stage's by the caller.
source flow/lib/spare_kinds.tcl
set planned [dict create tie_low TIELOx1_ASAP7_75t_L tie_high TIEHIx1_ASAP7_75t_L]
foreach {kind master_name count} $spare_kinds { dict set planned $kind $master_name }
set spare_cells 0
set spare_area 0.0
set spare_table [open [file rootname $report_file].spares.tsv w]
set logic_table [open [file rootname $report_file].logic.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set center_x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set center_y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} [$inst getName] -> group kind index]} {
        puts $logic_table [format "%.3f %.3f %s" $center_x $center_y [$inst getName]]
        continue
    }
    incr spare_cells
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set tied 1
    set open 1
    set used [expr {![string match tie_* $kind]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni [list spare_${group}_low spare_${group}_high]} { set tied 0 }
            if {$net eq "NULL" || [regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} { set used 0 }
        } elseif {[$iterm isOutputSignal] && [string match tie_* $kind] == 0} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set open 0 }
            if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} { set used 0 }
        }
    }
    set as_planned [expr {[dict exists $planned $kind] && [dict get $planned $kind] eq [$master getName]}]
    puts $spare_table [format "%s\t%s\t%s\t%.3f\t%.3f\t%d\t%d\t%d\t%d" [$inst getName] [$master getName] $kind \
        $center_x $center_y $tied $open $as_planned $used]
}
close $spare_table
close $logic_table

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
lappend lines "spare_cells $spare_cells"
lappend lines [format "spare_area_um2 %.1f" $spare_area]
lappend lines [format "spare_reach_limit_um %.1f" [expr {[info exists spare_reach] ? $spare_reach : 0}]]
foreach {kind master_name count} $spare_kinds { lappend lines "spare_planned_$kind $count" }
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts "layout-figures: $design figures written to $report_file"
