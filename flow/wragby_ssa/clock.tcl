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
set clock_tree_args {-sink_clustering_size 20 -sink_clustering_max_diameter 30}
source tools/hooks/clock_tree.tcl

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

# repair setup at SS, then hold at FF
# Hold is repaired with a margin for the routed wires and for the SRAMs' typical-only views.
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
