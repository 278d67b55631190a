# Clock tree (clock-stage hook)
# Sourced with clock_root_buffer, clock_buffers, clock_max_skew and clock_tree_args set, and clock_max_slew
# where the stage bounds the slew at register pins. -max_skew and -max_slew are options of the
# place-and-route tool's own tree builder.
set clock_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew]
if {[info exists clock_max_slew]} { lappend clock_options -max_slew $clock_max_slew }
clock_tree_synthesis {*}$clock_options {*}$clock_tree_args
