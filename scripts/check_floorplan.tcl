# Floorplan and scan check

# read the design and settings
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/physical.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$stage.def"}]
puts "check_floorplan: $design, $def_file"
read_def $def_file
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0
proc result {name faults {note ""}} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [llength $faults] fault(s)"
        foreach fault [lrange $faults 0 9] { puts "    $fault" }
    } else {
        incr ::passed
        puts "pass $name$note"
    }
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# check utilization
# At the floorplan it must be the flow's target within one point; after placement repair may add up to
# max_utilization_growth points.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set faults {}
if {[info exists core_utilization]} {
    set allowed [expr {$stage eq "floorplan" ? 0.01 : $max_utilization_growth}]
    set low [expr {$stage eq "floorplan" ? $core_utilization - 0.01 : $core_utilization - 0.01}]
    if {$utilization < $low || $utilization > $core_utilization + $allowed} {
        lappend faults [format "utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
    }
}
result utilization $faults [format " (%.2f%%)" [expr {100 * $utilization}]]

# check pin sides and layers
set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend faults "$name is not placed"; continue }
    set side ""
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns { if {$side eq "" && [string match $pattern $name]} { set side $edge } }
    }
    if {$side eq ""} { lappend faults "$name has no side in pin_sides"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} { lappend faults "$name on $layer, allowed $pin_layers" }
            set on [dict create \
                top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
                left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
            if {![dict get $on $side]} { lappend faults "$name at ([um [$box xMin]], [um [$box yMin]]) is not on the $side edge" }
        }
    }
}
result pins $faults

# check routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set faults {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::dbWire_getShapes $wire] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} { lappend faults "[$net getName] on [$layer getName]" }
    }
}
foreach swire_net [$block getNets] {
    if {[$swire_net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$swire_net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName], expected $supply_pin_layer"
                }
            }
        }
    }
}
result layers $faults

# check supply connections
set faults {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
result supplies $faults

# check that cells and macros are inside, legal and clear of keep-outs
set faults {}
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {![$inst isPlaced]} { lappend faults "[$inst getName] is not placed"; continue }
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "macro [$inst getName] leaves the die"
        }
        set grid [$tech getManufacturingGrid]
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro [$inst getName] is off the manufacturing grid" }
        set allowed ""
        dict for {pattern orientations} $macro_orientations {
            if {$allowed eq "" && [string match $pattern [$master getName]]} { set allowed $orientations }
        }
        if {[$inst getOrient] ni $allowed} { lappend faults "macro [$inst getName] is [$inst getOrient], allowed $allowed" }
        dict for {pattern orientations} $macro_rows {
            if {![string match $pattern [$master getName]]} continue
            set south [expr {[$box yMin] + [$box yMax] < [$die yMin] + [$die yMax]}]
            set expected [lindex $orientations [expr {!$south}]]
            if {[$inst getOrient] ne $expected} {
                lappend faults "macro [$inst getName] in the [expr {$south ? "south" : "north"}] row is [$inst getOrient], expected $expected"
            }
        }
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] lies outside the core"
    }
}
foreach first $macros {
    set box [$first getBBox]
    set keep [expr {round($macro_keepout * $dbu)}]
    foreach second $macros {
        if {$first eq $second} continue
        set other [$second getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] + $keep && [$box xMin] - $keep < [$cell xMax] &&
            [$cell yMin] < [$box yMax] + $keep && [$box yMin] - $keep < [$cell yMax]} {
            lappend faults "[$inst getName] within the keep-out of [$first getName]"
        }
    }
}
result placement $faults [format " (%d macros)" [llength $macros]]

# check the scan chains
# Each chain must run from scan_in[k] through scan flops, buffers, inverters and the chains of blocks alone,
# to scan_out[k]. Together they must hold every scan flop once, and the chains of one clock may differ in
# length by two flops at most.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> part]} {
            set out [$inst findITerm "scan_out\[$part\]"]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend found [list block [$out getNet] "[$inst getName]/$pin"] }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[sinks [$out getNet]] }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
        }
    }
    return 0
}
set faults {}
# leave the spares out
# Spare flip-flops stand outside the chains with their inputs tied, and the spare with a reset has no scan
# twin in the kit (specification, section Spare cells). They are counted apart.
set spare_flops [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set scan_flops [lmap inst [$block getInsts] {
    expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
set plain_flops [lmap inst [$block getInsts] {
    expr {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $plain_flops { lappend faults "[$inst getName] is a [[$inst getMaster] getName] without scan" }
set note ""
if {$stage ne "floorplan" && $scan_chains > 0} {
    array set seen {}
    set lengths {}
    set blocks_passed {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend faults "scan_in\[$chain\] is missing"; continue }
        set next [sinks [$port getNet]]
        set length 0
        set segments 0
        set net [$port getNet]
        set last "scan_in\[$chain\]"
        while {[llength $next] == 1} {
            lassign [lindex $next 0] kind object label
            if {$kind eq "block"} {
                incr segments
                set net $object
                set last $label
            } else {
                if {[info exists seen($object)]} { lappend faults "[$object getName] is in a chain twice"; break }
                set seen($object) $chain
                incr length
                set last [$object getName]
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} break
            }
            set next [sinks $net]
        }
        if {[llength $next] > 1} { lappend faults "chain $chain forks after $last" }
        if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
            lappend faults "chain $chain does not end at scan_out\[$chain\]"
        }
        if {$segments} { lappend blocks_passed "$chain:$segments" }
        lappend lengths $length
    }
    foreach inst $scan_flops {
        if {![info exists seen($inst)]} { lappend faults "[$inst getName] is in no chain" }
    }
    dict for {clock chains} $scan_domains {
        set domain_lengths [lmap chain $chains { lindex $lengths $chain }]
        if {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths] > 2} {
            lappend faults "chains on $clock have lengths $domain_lengths, which differ by more than two"
        }
    }
    set note " ([llength $scan_flops] flops in chains of $lengths)"
    if {[llength $blocks_passed]} { append note ", block chains passed (chain:count) $blocks_passed" }
} else {
    set note " ([llength $scan_flops] flops, not stitched at the $stage stage)"
}
if {[llength $spare_flops]} { append note ", [llength $spare_flops] spare flops outside the chains" }
result scan $faults $note

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
