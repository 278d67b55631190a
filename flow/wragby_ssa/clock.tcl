# wragby_ssa clock tree

source [file dirname [info script]]/setup.tcl
set stage clock
set previous place
set flow_corners {SS FF}
source flow/lib/open.tcl

# keep the port buffers
# Setup repair once rebuilt the logic behind ahb_hsize and dropped its port buffers, which sign-off asks
# for, so every buffer on a port net is kept from here on.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

# take the SRAMs off the tree
# The tree builder puts SRAMs and tiles on one macro tree and clocks the SRAMs well ahead of their flops, so
# the SRAM clock pins are cut here and hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
}
puts "clock: [llength $sram_pins] SRAM clock pins taken off the tree"

# price the tree on M5
set_wire_rc -clock -layer M5

# build the trees
# The tiles' clock pins are balanced against the top's flops by the insertion delay in the tile views.
# Register clock pins are held to 55 ps of slew at SS, and each leaf cluster to 20 sinks within 30 um.
# Sign-off allows 60 ps at TT, and leaves of 28 flops spread over 95 um of the band reached 109 ps there.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 60
set clock_max_slew 55
set clock_trunk_levels 2
set clock_tree_args {-sink_clustering_size 20 -sink_clustering_max_diameter 30}
source tools/hooks/clock_tree.tcl

# set the mean clock arrival
# The L2 slice and the router are balanced to release 1.2's mean arrival at the top's flip-flops, 338.6 ps at
# SS. The tree as built read 354.1 ps once routed (run 022), so the buffers of the first clock_trunk_levels
# levels below the clk port take the SLVT cell of the same size, which brings every sink earlier alike.
set trunk_nets [list [[$block findBTerm clk] getNet]]
set trunk_buffers 0
for {set level 1} {$level <= $clock_trunk_levels} {incr level} {
    set next_nets {}
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![string match BUF* [$master getName]]} continue
            set faster [$db findMaster [string map {_75t_L _75t_SL} [$master getName]]]
            if {$faster ne "NULL" && $faster ne $master} {
                $inst swapMaster $faster
                incr trunk_buffers
            }
            lappend next_nets [[$inst findITerm Y] getNet]
        }
    }
    set trunk_nets $next_nets
}
puts "clock: $trunk_buffers buffers of the first $clock_trunk_levels trunk levels take SLVT"

# hold the spare flip-flops
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# hang each SRAM on the nearest leaf of the clk register tree
# A leaf is a tree net that clocks flip-flops of the top and reaches the clk port through buffers alone.
# A leaf behind a clock gate would gate the SRAM's clock, which the equivalence check caught once.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set through [$inst findITerm A]
        if {$through eq "NULL" || [$through getNet] eq "NULL"} { return "" }
        set net [$through getNet]
    }
    return ""
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] && [clock_port $net] eq "clk"} {
            lassign [[$iterm getInst] getLocation] x y
            dict set leaves [$net getName] [list $net $x $y]
        }
    }
}
puts "clock: [dict size $leaves] leaf nets of clk"
foreach entry $sram_pins {
    lassign $entry pin root
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "clock: no register leaf for [[$pin getInst] getName]" }

    # drive the SRAM's clock pin from a buffer of its own
    # The pin loads 25 fF, as much as 50 flops, and two on a leaf of 20 flops took its slew to 195 ps at SS.
    set sram [$pin getInst]
    set index [lsearch -exact $sram_pins $entry]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] "sram_clock_buffer_$index"]
    set outline [$sram getBBox]
    set gap [expr {round(2 * $macro_halo * $dbu)}]
    if {$x < ([$outline xMin] + [$outline xMax]) / 2} {
        set buffer_x [expr {[$outline xMin] - $gap - [[$buffer getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$outline xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set sram_net [odb::dbNet_create $block "sram_clk_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    puts [format "clock: %s buffered from %s, %.1f um from its driver" [$sram getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}
global_connect

# time the ports against the tree
# The port budgets count from the mean arrival at the registers once the tree exists, so the constraints
# are read again, on the tree's estimated wires.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# set the stream registers' clock arrival
# The activation and weight registers sit one or two buffer levels below their clock gates, and the port
# budgets count from the mean arrival over the top's flip-flops, so with the kit's LVT buffers those registers
# were clocked up to 9 ps after the mean at FF and their inputs needed more hold delay. Every buffer between
# such a gate and its registers takes the SLVT cell of the same size here, once the tree stands and before
# hold is repaired. Footprint and pins are the same, so the placement does not change.
set stream_buffers [dict create]
set stream_registers [dict create]
foreach port [get_ports {activation_* weight_*} -filter "direction == input"] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set register [get_property $pin instance]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        set net [get_nets -of_objects [get_pins [get_full_name $register]/CLK]]
        set chain {}
        while {1} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} { set chain {}; break }
            set cell [get_property $driver instance]
            if {![string match BUF* [get_property $cell ref_name]]} {
                if {![string match ICG* [get_property $cell ref_name]]} { set chain {} }
                break
            }
            lappend chain [get_full_name $cell]
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
        }
        if {![llength $chain]} continue
        dict set stream_registers [get_full_name $register] 1
        foreach name $chain { dict set stream_buffers $name 1 }
    }
}
foreach name [dict keys $stream_buffers] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set faster [$db findMaster [string map {_75t_L _75t_SL} [$master getName]]]
    if {$faster eq "NULL" || $faster eq $master} continue
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
        error "[$faster getName] and [$master getName] differ in size"
    }
    $inst swapMaster $faster
}
puts "clock: [dict size $stream_buffers] clock buffers below the gates of [dict size $stream_registers] stream registers take SLVT"

# repair setup at SS, then hold at FF
# Hold is repaired on the built tree, with a margin for the routed wires and for the SRAMs' typical-only views.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# report the tree
estimate_parasitics -placement
file mkdir $build_dir/reports
report_clock_skew > $build_dir/reports/clock.skew.txt
report_clock_latency > $build_dir/reports/clock.latency.txt
source flow/lib/place_report.tcl
source flow/lib/save.tcl
