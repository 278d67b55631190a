# Pins at their frozen places

# place each signal pin
# pin_file lists every pin of the frozen outline with its layer and rectangle, as scripts/lef_pins.py wrote
# them from release 1.2's abstract. Each rectangle is drawn as it stands, in database units, since a pin an
# odd number of units tall has no centre on the grid. Supply pins are the grid's own and are left to it.
set placed 0
set file [open $pin_file]
foreach line [split [read $file] \n] {
    if {![regexp {^pin (\S+) \S+ (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name use layer x0 y0 x1 y1]} continue
    if {$use in {POWER GROUND}} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $pin_file is no port of $design" }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $pin setPlacementStatus PLACED
    incr placed
}
close $file

# check that every signal port has its place
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} { error "pins: $pin_file places $placed pins, and the design has $ports signal ports" }
puts "pins: $placed pins placed from $pin_file"
