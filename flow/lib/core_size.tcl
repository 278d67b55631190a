# Core size from the netlist

# sum the cell area and scan growth
# Every DFFHQN flip-flop becomes its SDFH twin after the floorplan, so the twin's extra area is counted now.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set logic_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size suffix]} {
        set twin [$db findMaster SDFHx${size}_$suffix]
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}

# add the taps' share
# Taps stand tap_distance apart in alternate rows, so a row holds one every twice that distance and an endcap
# at each end. Their share of the core is tap_width * (1 / (2 * tap_distance) + 2 / core_width), and two
# rounds settle the width.
set tap_width 0.108
set placed_area [expr {$logic_area + $scan_growth}]
set core_width [expr {sqrt($placed_area / $core_utilization / $core_aspect)}]
foreach round {1 2} {
    set tap_share [expr {$tap_width * (0.5 / $tap_distance + 2.0 / $core_width)}]
    set core_width [expr {sqrt($placed_area / ($core_utilization - $tap_share) / $core_aspect)}]
}
set core_height [expr {$core_width * $core_aspect}]
puts [format "core: cells %.1f um2, scan growth %.1f um2, tap share %.2f%%, core %.2f x %.2f um at %.0f%%" \
    $logic_area $scan_growth [expr {100 * $tap_share}] $core_width $core_height [expr {100 * $core_utilization}]]
