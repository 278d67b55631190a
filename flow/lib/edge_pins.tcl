# Pins on one edge

# order the groups by bit
set die [$block getDieArea]
set total 0
foreach {group patterns} $pin_groups {
    set names($group) {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        if {![llength $found]} { error "pin group $group: no port matches $pattern" }
        lappend names($group) {*}[lsort -dictionary $found]
    }
    incr total [llength $names($group)]
}

# give each group a stretch of the north edge
# Each group gets a stretch in proportion to its pins, west to east in the order of pin_groups.
set edge_start [expr {[$die xMin] / double($dbu) + 1.0}]
set edge_length [expr {[$die dx] / double($dbu) - 2.0}]
set start $edge_start
foreach {group patterns} $pin_groups {
    set end [expr {$start + $edge_length * [llength $names($group)] / $total}]
    set_io_pin_constraint -pin_names $names($group) -region [format "top:%.3f-%.3f" $start $end]
    set_io_pin_constraint -pin_names $names($group) -group -order
    set start $end
}

place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks
