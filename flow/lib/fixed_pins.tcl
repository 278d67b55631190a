# Pins at their frozen places

# place each signal pin
# pin_file lists every pin of the frozen outline with its layer and rectangle, as scripts/lef_pins.py wrote
# them from release 1.2's abstract. Supply pins are the grid's own and are left to it.
set placed 0
set file [open $pin_file]
foreach line [split [read $file] \n] {
    if {![regexp {^pin (\S+) \S+ (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name use layer x0 y0 x1 y1]} continue
    if {$use in {POWER GROUND}} continue
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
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
