# Spare cells

source flow/lib/spare_kinds.tcl

# list the logic cells
set logic_cells $build_dir/spare_logic.txt
set listing [open $logic_cells w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAP* [$master getName]]} continue
    lassign [$inst getLocation] x y
    puts $listing "[expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]"
}
close $listing

# find the group sites
set sites [exec python3 flow/lib/spare_sites.py $logic_cells --width [$die dx] --height [$die dy] \
    --pitch [expr {round($spare_pitch * $dbu)}] --reach [expr {round($spare_site_reach * $dbu)}] 2> $build_dir/spare_sites.log]
set site_log [open $build_dir/spare_sites.log]
puts -nonewline [read $site_log]
close $site_log

# create the groups
# Every input is tied low, except the reset and set pins, which are tied high so that the flip-flop holds a
# defined state. Outputs stay open. Each group is set down in four rows centred on its site and found a
# legal place with the rest of the design.
set group 0
set spare_count 0
set row_height [[$db findMaster INVx1_ASAP7_75t_L] getHeight]
foreach {site_x site_y} $sites {
    set prefix [format spare_%02d $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set members {}
    foreach {kind master_name count} [list tie_low TIELOx1_ASAP7_75t_L 1 tie_high TIEHIx1_ASAP7_75t_L 1 {*}$spare_kinds] {
        for {set index 0} {$index < $count} {incr index} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            lappend members [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        }
    }
    [[lindex $members 0] findITerm L] connect $low
    [[lindex $members 1] findITerm H] connect $high

    set columns [expr {int(ceil([llength $members] / 4.0))}]
    set position 0
    foreach inst $members {
        if {$position % $columns == 0} {
            set row_members [lrange $members $position [expr {$position + $columns - 1}]]
            set offset [expr {-[tcl::mathop::+ {*}[lmap member $row_members { [$member getMaster] getWidth }]] / 2}]
        }
        set row [expr {$position / $columns - 2}]
        $inst setLocation [expr {$site_x + $offset}] [expr {$site_y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
        incr position
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {SETN RESETN}} { $iterm connect $high } else { $iterm connect $low }
        }
    }

    # keep the gates and ties out of repair
    # Flip-flops are held only once the clock tree stands, since the tree builder refuses a register that
    # may not be touched.
    foreach inst $members {
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr spare_count [llength $members]
    incr group
}
global_connect
puts "spares: $group groups, $spare_count cells"
