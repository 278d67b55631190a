# Scan chains by location

# trace each scan flop's clock
# A flop's clock is traced back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set through [$inst findITerm $input]
        if {$through eq "NULL" || [$through getNet] eq "NULL"} { return "" }
        set net [$through getNet]
    }
    return ""
}

# group the flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock [list $inst $x $y]
}
dict for {clock flops} $by_clock {
    if {![dict exists $scan_domains $clock]} { error "scan: [llength $flops] flops on $clock, which has no chains" }
}

# find the net behind an input port and its buffer, or make one
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "scan: no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set out [[[lindex $loads 0] getInst] findITerm Y]
        if {[$out getNet] eq "NULL"} { $out connect [odb::dbNet_create $::block "${name}_scan"] }
        set net [$out getNet]
    }
    return $net
}

# disconnect a pin and drop the tie cell that only it read
proc free_pin {pin} {
    set old [$pin getNet]
    $pin disconnect
    if {$old eq "NULL" || [llength [$old getBTerms]]} return
    foreach other [$old getITerms] { if {[$other isInputSignal]} return }
    foreach other [$old getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} { odb::dbInst_destroy [$other getInst] }
    }
    if {![llength [$old getITerms]]} { odb::dbNet_destroy $old }
}

# stitch the chains
# Each domain's flops are cut into strips: scan_strip_rows rows from south to north, each cut by x into
# as many strips as the row has chains. A chain runs down the west half of its strip and up the east half,
# row by row, to its scan output. A chain with a block in scan_blocks starts at that block's last chain.
set rows [expr {[info exists scan_strip_rows] ? $scan_strip_rows : 1}]
dict for {clock chains} $scan_domains {
    set flops [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : {}}]
    set domain_rows [expr {min($rows, [llength $chains])}]
    set per_row [expr {[llength $chains] / $domain_rows}]
    set flops [lsort -integer -index 2 $flops]
    set strips {}
    set chain_count [expr {$domain_rows * $per_row}]
    set row_start 0
    for {set row 0} {$row < $domain_rows} {incr row} {
        # cut the rows and strips at whole shares of the count, so that no two chains differ by more than one
        set row_end [expr {($row + 1) * $per_row * [llength $flops] / $chain_count}]
        set in_row [lsort -integer -index 1 [lrange $flops $row_start [expr {$row_end - 1}]]]
        set row_start $row_end
        for {set column 0} {$column < $per_row} {incr column} {
            set first [expr {$column * [llength $in_row] / $per_row}]
            set last [expr {($column + 1) * [llength $in_row] / $per_row - 1}]
            lappend strips [lrange $in_row $first $last]
        }
    }

    foreach chain $chains strip $strips {
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach run [list [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                          [lsort -integer -index 2 [lrange $strip $half end]]] {
            set by_row {}
            foreach flop $run { dict lappend by_row [lindex $flop 2] $flop }
            set turn 0
            foreach {y row_flops} $by_row {
                lappend order {*}[lsort -integer {*}[expr {$turn ? "-decreasing" : ""}] -index 1 $row_flops]
                set turn [expr {!$turn}]
            }
        }

        # end no chain on a synchronizer's first stage
        # That stage must feed its second stage alone, and at the chain's end it would feed the scan output
        # too. The last flop that is no such stage is moved to the end.
        for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
            if {![string match *meta* [[lindex $order $last 0] getName]]} break
        }
        if {$last < [llength $order] - 1} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        # start from the scan input, or from the block's last chain
        # The RTL takes scan_in into the block's first chain, each chain's output into the next, and the last
        # one out to scan_out. The top's own flops of the chain go between that last output and scan_out.
        set through ""
        if {[info exists scan_blocks] && [llength $scan_blocks] > $chain} {
            set through [$block findInst [lindex $scan_blocks $chain]]
            set block_chains 0
            while {[$through findITerm "scan_in\[$block_chains\]"] ne "NULL"} { incr block_chains }
            set net [[$through findITerm "scan_out\[[expr {$block_chains - 1}]\]"] getNet]
            if {$net eq "NULL"} { error "scan: [$through getName] drives no net from its last scan output" }
            set through "[$through getName] and "
        } else {
            set net [port_net "scan_in\[$chain\]"]
        }

        # link each flop to the next
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set out [$inst findITerm QN]
            set net [$out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $out connect $net
            }
        }

        # drive the scan output in place of its tie
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set port_net [$out_port getNet]
        set driver ""
        if {$port_net ne "NULL"} {
            foreach pin [$port_net getITerms] { if {[$pin isOutputSignal]} { set driver [$pin getInst] } }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set pin [$driver findITerm A]
            free_pin $pin
            $pin connect $net
        } else {
            $out_port disconnect
            if {$port_net ne "NULL"} {
                foreach pin [$port_net getITerms] {
                    if {[string match TIE* [[[$pin getInst] getMaster] getName]]} { odb::dbInst_destroy [$pin getInst] }
                }
                if {![llength [$port_net getITerms]]} { odb::dbNet_destroy $port_net }
            }

            # drive the port through a buffer of its own
            # The last flop's output also feeds functional logic, and sign-off wants a cell between every port
            # and the logic behind it.
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
            $buffer setLocation {*}[[lindex $order end 0] getLocation]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set port_net [odb::dbNet_create $block "scan_out_$chain"]
            [$buffer findITerm Y] connect $port_net
            $out_port connect $port_net
        }
        puts "scan: chain $chain on $clock from scan_in\[$chain\] through $through[llength $order] flops to scan_out\[$chain\]"
    }
}

# join the new buffers to the supplies
global_connect
