# Registers that belong at a macro pin
#
# A register that stands between a long wire and a macro pin, as each tile's distribution stage does, has one
# net on each side, so its wire length is the same anywhere on the line between its driver and the pin, and
# global placement may leave it anywhere on that line. The top's routed layouts of runs 024 and 025 had tile 0's
# window_valid register 197 and 251 um from its tile, and in run 025 that path missed setup at SS by 11.8 ps,
# since its long wire came after the register, where the tile's setup takes 147 ps, and not before it, where
# the path has a whole cycle. Each register named by near_pin_registers whose output reaches a macro pin through
# buffers and inverters alone, and that lies more than near_pin_distance (um) from that pin, is moved beside the
# pin, just outside the macro's edge, after global placement and before the scan chains are stitched by
# location. Detailed placement then makes it legal.

proc near_pin_target {inst} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq ""} { return "" }
    set frontier [list [$output getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} { return $iterm }
                if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

set near_pin_moved 0
set near_pin_gap [expr {round(0.5 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match $near_pin_registers [$inst getName]]} continue
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    set pin [near_pin_target $inst]
    if {$pin eq ""} continue
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set cx [expr {$x + $width / 2}]
    set cy [expr {$y + $height / 2}]
    if {abs($cx - $px) + abs($cy - $py) <= $near_pin_distance * $dbu} continue
    # the macro edge that the pin stands on
    set macro [[$pin getInst] getBBox]
    set edges [list \
        top    [expr {abs([$macro yMax] - $py)}] \
        bottom [expr {abs($py - [$macro yMin])}] \
        right  [expr {abs([$macro xMax] - $px)}] \
        left   [expr {abs($px - [$macro xMin])}]]
    set edge top
    set nearest [dict get $edges top]
    dict for {name distance} $edges { if {$distance < $nearest} { set edge $name; set nearest $distance } }
    switch $edge {
        top    { set nx [expr {$px - $width / 2}]; set ny [expr {[$macro yMax] + $near_pin_gap}] }
        bottom { set nx [expr {$px - $width / 2}]; set ny [expr {[$macro yMin] - $near_pin_gap - $height}] }
        right  { set nx [expr {[$macro xMax] + $near_pin_gap}]; set ny [expr {$py - $height / 2}] }
        left   { set nx [expr {[$macro xMin] - $near_pin_gap - $width}]; set ny [expr {$py - $height / 2}] }
    }
    puts [format "place: %s moved %.1f um to its pin %s/%s" [$inst getName] \
        [expr {(abs($cx - $px) + abs($cy - $py)) / double($dbu)}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
    $inst setLocation $nx $ny
    incr near_pin_moved
}
puts "place: $near_pin_moved registers moved beside their macro pins"
