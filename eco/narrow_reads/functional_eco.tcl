# Functional ECO: narrow AHB-Lite reads

source flow/wragby_ssa/setup.tcl
set stage final
set flow_corners {SS FF}
set ::clock_tree_built 1

# open release 1.1's final database
source flow/lib/libraries.tcl
read_db $::env(ECO_START)
source flow/lib/constraints.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

# record the start
# Every instance keeps its master and place, so the script stops if one of them changes.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# follow an input port through its buffers
# Port buffers and hold buffers form a chain of single-load buffers. The logic reads the net at its end.
proc input_logic_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# follow an output port back through its buffers
# Returns the net that the logic drives and the buffer input on it that leads to the port.
proc output_logic_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set toward ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "functional eco: $port has no driver" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set toward [$inst findITerm A]
        set net [$toward getNet]
    }
    if {$toward eq ""} { error "functional eco: $port has no output buffer" }
    return [list $net $toward]
}

# centre of a net's cell pins, in um
proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / double($count) / $::dbu}] [expr {[tcl::mathop::+ {*}$ys] / double($count) / $::dbu}]]
}

# take the nearest free spare of a kind
# A spare is free while its output is open. Its inputs leave their tie nets here, and the tie nets are routed
# again with the rest.
set used_spares {}
set taken {}
proc take_spare {kind x y purpose} {
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || [$inst getName] in $::taken} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {[$output getNet] ne "NULL"} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x / double($::dbu) - $x) + abs($inst_y / double($::dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "functional eco: no free spare $kind" }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        lappend ::touched_nets [$tie getName]
        $iterm disconnect
    }
    lappend ::taken [$best getName]
    lappend ::used_spares [list [$best getName] [[$best getMaster] getName] $purpose $best_distance]
    return $best
}

# connect a pin to a net
# Port buffers and their nets are held from repair. They are released for the change and held again.
proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [lmap object [list $inst $old $net] { expr {$object ne "NULL" && [$object isDoNotTouch]} }]
    foreach object [list $inst $old $net] { if {$object ne "NULL"} { $object setDoNotTouch 0 } }
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
    foreach object [list $inst $old $net] flag $held { if {$object ne "NULL"} { $object setDoNotTouch $flag } }
}

# make a net for a new connection
proc new_net {name} {
    set net [odb::dbNet_create $::block narrow_reads_$name]
    if {$net eq "NULL"} { error "functional eco: net narrow_reads_$name exists" }
    return $net
}

# move a net's loads to another net
proc move_loads {from to except} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $except} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        hook $inst $pin $to
    }
}

# keep the change on the lower metals
# The spares stand within a few microns of the logic that they join, so M2 to M4 carry the new wires, and the
# masks of M5 and above stay as release 1.1 drew them.
set eco_signal_layers M2-M4
set_routing_layers -signal $eco_signal_layers -clock $clock_layers

set touched_nets {}
global_route -start_incremental

# find the size decision's inputs
# Release 1.1 reads ahb_hsize only to refuse every size but a word. A read of size 0 or 1 is made to look
# like a word to that logic: size bit 1 is forced high and bit 0 low for such a read, and every other transfer
# passes unchanged. The logic that the fix feeds then answers it exactly as a word read.
set size_nets [lmap bit {0 1 2} { input_logic_net ahb_hsize\[$bit\] }]
lassign $size_nets size0 size1 size2
set write [input_logic_net ahb_hwrite]
foreach net [list {*}$size_nets $write] {
    lappend report_lines "reads [$net getName] ([llength [$net getITerms]] pins)"
}
lassign [net_centre $size1] size_x size_y

# build the forced size bits
# size1_new = size1 | ~(write | size2) and size0_new = size0 & (write | size2 | size1), from spares nearest the
# logic that reads them.
set size1_inverter [take_spare inv $size_x $size_y "size bit 1 inverted"]
set size1_gate [take_spare oai21 $size_x $size_y "size bit 1 forced high for a narrow read"]
set size0_mask [take_spare nand2 $size_x $size_y "narrow read"]
set size0_gate [take_spare and2 $size_x $size_y "size bit 0 forced low for a narrow read"]

set size1_low [new_net size1_low]
set size1_new [new_net size1]
set size0_keep [new_net size0_keep]
set size0_new [new_net size0]

move_loads $size1 $size1_new {}
move_loads $size0 $size0_new {}
hook $size1_inverter A $size1
hook $size1_inverter Y $size1_low
hook $size1_gate A1 $write
hook $size1_gate A2 $size2
hook $size1_gate B $size1_low
hook $size1_gate Y $size1_new
hook $size0_mask A $size1_new
hook $size0_mask B $size1_low
hook $size0_mask Y $size0_keep
hook $size0_gate A $size0
hook $size0_gate B $size0_keep
hook $size0_gate Y $size0_new

# find the ID read data
# ahb_hrdata[16] is 1 exactly when ID is read (0x5753 in bits 31:16, which no other register holds), so its
# logic net serves as the ID select. Version 0x02 moves the ID's 1 from bit 8 to bit 9. Bits 8 and 9 leave
# their logic through an inverter each, whose input is taken instead, so that the fix adds no stage to
# these paths, which keep the least setup slack of the port.
set id_select [lindex [output_logic_net ahb_hrdata\[16\]] 0]
set inverted {}
foreach bit {8 9} {
    lassign [output_logic_net ahb_hrdata\[$bit\]] data toward
    set driver [lindex [lmap iterm [$data getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set inverter [$driver getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "functional eco: ahb_hrdata\[$bit\] is driven by [[$inverter getMaster] getName], not an inverter"
    }
    dict set inverted $bit [list [[$inverter findITerm A] getNet] $toward $inverter]
    lappend report_lines "reads [$data getName], driven by [$inverter getName] ([[$inverter getMaster] getName])"
}
lappend report_lines "reads [$id_select getName] ([llength [$id_select getITerms]] pins)"

# clear bit 8 and set bit 9 while ID is read
# With bit8_low and bit9_low the inverters' inputs: data8 = ~(bit8_low | id) and data9 = ~(bit9_low & ~id).
# The spares stand nearest the inverters that they replace, which stay in place with their outputs unloaded.
lassign [dict get $inverted 8] bit8_low toward8 inverter8
lassign [dict get $inverted 9] bit9_low toward9 inverter9
lassign [$inverter8 getLocation] x8 y8
lassign [$inverter9 getLocation] x9 y9
set data8_gate [take_spare nor2 [expr {$x8 / double($dbu)}] [expr {$y8 / double($dbu)}] "read data bit 8 cleared for ID"]
set id_inverter [take_spare inv [expr {$x9 / double($dbu)}] [expr {$y9 / double($dbu)}] "ID select inverted"]
set data9_gate [take_spare nand2 [expr {$x9 / double($dbu)}] [expr {$y9 / double($dbu)}] "read data bit 9 set for ID"]

set id_low [new_net id_low]
set data8_new [new_net data8]
set data9_new [new_net data9]

hook [$toward8 getInst] [[$toward8 getMTerm] getName] $data8_new
hook [$toward9 getInst] [[$toward9 getMTerm] getName] $data9_new
hook $data8_gate A $bit8_low
hook $data8_gate B $id_select
hook $data8_gate Y $data8_new
hook $id_inverter A $id_select
hook $id_inverter Y $id_low
hook $data9_gate A $bit9_low
hook $data9_gate B $id_low
hook $data9_gate Y $data9_new

# keep the used spares out of later repair
foreach entry $used_spares { [$block findInst [lindex $entry 0]] setDoNotTouch 1 }

# route the changed nets again
# Only nets whose pins changed lose their wires. Every cell stays where it stands, fill included.
set touched_nets [lsort -unique $touched_nets]
foreach name $touched_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/functional_eco.drc.rpt -verbose 1

# check that no cell moved or changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] ||
        [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "functional eco: $name is not as it was"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} { error "functional eco: $changed cells changed" }

# report the change
set report [open $build_dir/reports/functional_eco.txt w]
foreach line $report_lines { puts $report $line }
foreach entry $used_spares {
    lassign $entry name master purpose distance
    puts $report [format "spare %s %s %.1f um: %s" $name $master $distance $purpose]
}
puts $report "nets_routed [llength $touched_nets] [join $touched_nets { }]"
close $report
puts "functional eco: [llength $used_spares] spares used, [llength $touched_nets] nets routed again"

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
