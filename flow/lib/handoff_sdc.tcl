# Hand-off constraints, one mode a session

source flow/$::env(FLOW_BLOCK)/setup.tcl
set mode $::env(HANDOFF_MODE)

# load every corner
# The written file serves every corner, so its reference register is the one nearest the mean arrival at all
# three at once. Sign-off picks one at each corner; one picked at SS alone arrived 7.6 ps before the mean at
# FF (run 017), which read the stream inputs' hold that much tighter there.
set flow_corners {SS TT FF}
source flow/lib/libraries.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
foreach corner $flow_corners {
    read_spef -corner [string tolower $corner] $::env(HANDOFF_SPEF_DIR)/$corner.spef
}

# read the mode's constraints on the built tree
# The port budgets then count from the register nearest the mean clock arrival, as in sign-off, and the
# written file names that register, so that it reads without the sign-off helper.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set written $::env(HANDOFF_OUT)/$design.$mode.sdc
write_sdc -no_timestamp $written

# drop the library names of the driving cells
# With several corners loaded, each driving cell is written with the SS library's name, which a session at
# another corner lacks. The cell's name alone finds it in the library of whichever corner is loaded.
set file [open $written]
set text [read $file]
close $file
set dropped [regsub -all -- {(set_driving_cell) -library \S+ } $text {\1 } text]
if {[regexp -- {-library } $text]} { error "$written still names a library after $dropped were dropped" }
set file [open $written w]
puts -nonewline $file $text
close $file
puts "handoff: $dropped library names dropped from $written"
