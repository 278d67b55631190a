# wragby_ssa floorplan

source [file dirname [info script]]/setup.tcl
set stage floorplan

# read the netlist
source flow/lib/physical.tcl
source flow/lib/libraries.tcl
read_verilog $netlist
link_design $design
source flow/lib/constraints.tcl
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find macros by master
proc instances_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}
proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
set tiles [instances_of ssa_tile]
set banks [instances_of fakeram_256x128]
set staging [instances_of fakeram7_64x256]
lassign [size_of [lindex $tiles 0]] tile_width tile_height
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [lindex $staging 0]] staging_width staging_height

# make the die
# The outline is frozen at 408.132 x 255.420 um, and the band takes the height that the two tile rows leave.
# Both outlines are figures, so a tile of another size stops the floorplan.
set die_width 408.132
set die_height 255.420
if {abs($tile_width - 87.696) > 0.001 || abs($tile_height - 66.420) > 0.001} {
    error [format "floorplan: the tile is %.3f x %.3f um, not the frozen 87.696 x 66.420 um" $tile_width $tile_height]
}
set row_width [expr {4 * $tile_width + 3 * $tile_channel}]
set band_height [expr {$die_height - 2 * $tile_height - 2 * $edge_margin}]
puts [format "floorplan: tiles %.2f x %.2f um, band %.2f um, die %.2f x %.2f um (%.3f:1)" \
    $tile_width $tile_height $band_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $edge_margin $edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $edge_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set die [$block getDieArea]

# snap to the row grid
proc snap_x {x} { expr {round($x / 0.054) * 0.054} }
proc snap_y {y} { expr {round($y / 0.27) * 0.27} }

# place the tiles in two rows of four
# South-row tiles stand R0 and north-row tiles MX, so every tile's pin edge faces the band.
set row_start [expr {($die_width - $row_width) / 2}]
set south_y [snap_y $edge_margin]
set north_y [snap_y [expr {$die_height - $edge_margin - $tile_height}]]
foreach inst $tiles {
    regexp {([0-9]+)$} [$inst getName] -> index
    set column [expr {$index % 4}]
    set x [snap_x [expr {$row_start + $column * ($tile_width + $tile_channel)}]]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
    }
    set column_center($column) [expr {$x + $tile_width / 2}]
}

# keep the channels between tiles plain
# They carry wires only, so that buffers on the nets over the tiles go to the band and not to the channels.
set channels {}
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$row_start + ($column + 1) * $tile_width + $column * $tile_channel}]
    foreach y [list $south_y $north_y] {
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($x0 + $tile_channel) * $dbu)}] [expr {round(($y + $tile_height) * $dbu)}]]
        odb::dbBlockage_create $block {*}$box
        lappend channels $box
    }
}

# find the band
set band_bottom [expr {$south_y + $tile_height}]
set band_top $north_y
set band_middle [expr {($band_bottom + $band_top) / 2}]
set die_middle [expr {$die_width / 2}]

# place the output staging in the middle
# Two stacks of two face a central channel: the west stack is mirrored so that its pins face east.
set staging_bottom [snap_y [expr {$band_middle - $staging_height - $sram_channel / 2}]]
set staging_top [snap_y [expr {$band_middle + $sram_channel / 2}]]
set west_staging [snap_x [expr {$die_middle - $staging_channel / 2 - $staging_width}]]
set east_staging [snap_x [expr {$die_middle + $staging_channel / 2}]]
foreach inst $staging location [list \
        [list $west_staging $staging_bottom] [list $west_staging $staging_top] \
        [list $east_staging $staging_bottom] [list $east_staging $staging_top]] \
        orientation {MY MY R0 R0} {
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# place the activation buffers beside the staging
# Each faces away from the middle, towards the logic channel between it and the weight banks.
set bank_y [snap_y [expr {$band_middle - $bank_height / 2}]]
set activation [lmap inst $banks { expr {[string match *u_feeder* [$inst getName]] ? $inst : [continue]} }]
set west_activation [snap_x [expr {$west_staging - $sram_channel - $bank_width}]]
set east_activation [snap_x [expr {$east_staging + $staging_width + $sram_channel}]]
place_macro -macro_name [[lindex $activation 0] getName] -location [list $west_activation $bank_y] -orientation R0
place_macro -macro_name [[lindex $activation 1] getName] -location [list $east_activation $bank_y] -orientation MY

# place the weight banks at their tile columns
# Sets A and B of bank c stand as a pair with their pins facing a channel between them, as near to the
# middle of tile column c as the middle group and the next pair inward allow.
set pair_width [expr {2 * $bank_width + $sram_channel}]
set pair_left(1) [expr {min($column_center(1) - $pair_width / 2, $west_activation - $sram_channel - $pair_width)}]
set pair_left(0) [expr {min($column_center(0) - $pair_width / 2, $pair_left(1) - $sram_channel - $pair_width)}]
set pair_left(2) [expr {max($column_center(2) - $pair_width / 2, $east_activation + $bank_width + $sram_channel)}]
set pair_left(3) [expr {max($column_center(3) - $pair_width / 2, $pair_left(2) + $pair_width + $sram_channel)}]
foreach inst $banks {
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]\.g_set\\?\[([0-9]+)} [$inst getName] -> bank set]} continue
    set x [snap_x [expr {$pair_left($bank) + $set * ($bank_width + $sram_channel)}]]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation [expr {$set ? "R0" : "MY"}]
}

# place the pins
# The streams stand on the north edge over the band, in the order weight, activation, result. The fabric port
# is west of clk on the south edge, and clocks, resets and scan east of it. clk is at the middle of the
# south edge and rises through the channel between the middle tiles of the south row to the band.
source flow/lib/fixed_pins.tcl

# insert taps
# The row pieces left in the plain channels hold no cells, so they go again with their taps and endcaps.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
proc in_channel {box} {
    foreach channel $::channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_channel [$inst getBBox]]} { odb::dbInst_destroy $inst }
}
foreach row [$block getRows] {
    if {[in_channel [$row getBBox]]} { odb::dbRow_destroy $row }
}

# connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build rails, straps and mesh
# M5 and M6 straps feed the rows of the band and join the tiles' M5 pins from M6. M7 to M9 carry the mesh,
# with M8 and M9 as the supply pins. The cut pitches keep the stacked vias apart as the kit's rules ask.
# M5 and M6 stand a quarter and M7 half a mesh pitch apart: with twice those pitches the band still read
# 4.2% (VDD) and 3.8% (VSS), spread over every layer from M5 to M8 rather than at one (run 010).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$mesh_pitch / 4}] -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$mesh_pitch / 4}] -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch [expr {$mesh_pitch / 2}] -offset 3.0

# interleave the top straps
# VDD and VSS alternate at even steps, M8 every half mesh pitch and M9 every mesh pitch, so that each M9
# strap carries one column of bumps and no M7 strap runs more than half a mesh pitch to an M8 feed. With
# each net's M8 straps a whole mesh pitch apart, the band read 5.7% (VDD) and 7.4% (VSS) of static drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch - 1.6}] -pitch [expr {2 * $mesh_pitch}] -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# join the tiles from M6
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells ssa_tile -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid tiles -layers {M5 M6}

# join the SRAM rails from M5
# The SRAMs' grid halo is 1 um above and below them, half the placement halo. With 2 um there the core's M5
# straps began on the first rail beyond the halo and could not take a via on it, which left that rail unfed
# for 22 um. The pin edges keep 2 um, since straps 1 um from the pins put via stacks across their escapes
# and overflowed global routing in the staging channel (run 016).
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
    -halo $grid_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# find rail stretches that no via feeds
# A stretch of M2 rail farther than rail_feed_reach from its nearest M2 via is reported, and the floorplan
# stops if one is found.
set rail_feed_reach 8.1
set unfed 0
foreach net_name {VDD VSS} {
    set rails {}
    set vias {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set by_rail [dict create]
    foreach via $vias {
        lassign $via x y
        foreach rail $rails {
            lassign $rail x0 y0 x1 y1
            if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} { dict lappend by_rail $rail $x; break }
        }
    }
    set reach [expr {round($rail_feed_reach * $dbu)}]
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set feeds [expr {[dict exists $by_rail $rail] ? [lsort -integer [dict get $by_rail $rail]] : {}}]
        set edges [concat [expr {$x0 - $reach}] $feeds [expr {$x1 + $reach}]]
        for {set index 1} {$index < [llength $edges]} {incr index} {
            set start [expr {max($x0, [lindex $edges [expr {$index - 1}]] + $reach)}]
            set end [expr {min($x1, [lindex $edges $index] - $reach)}]
            if {$end <= $start} continue
            incr unfed
            puts [format "floorplan: %s rail at y %.3f unfed from x %.3f to %.3f" $net_name \
                [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$start / double($dbu)}] [expr {$end / double($dbu)}]]
        }
    }
}
puts "floorplan: $unfed rail stretches beyond $rail_feed_reach um of a via"
if {$unfed} { error "floorplan: $unfed rail stretches unfed" }

# swap in scan flops
source flow/lib/scan_swap.tcl

source flow/lib/floorplan_report.tcl
source flow/lib/save.tcl
