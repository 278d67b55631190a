# Hand-off constraints, one mode a session

source flow/$::env(FLOW_BLOCK)/setup.tcl
set mode $::env(HANDOFF_MODE)
source flow/lib/libraries.tcl
read_db $::env(HANDOFF_LAYOUT)/final.odb
read_spef $::env(HANDOFF_SPEF)

# read the mode's constraints on the built tree
# The port budgets then count from the register nearest the mean clock arrival, as in sign-off, and the
# written file names that register, so that it reads without the sign-off helper.
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
write_sdc -no_timestamp $::env(HANDOFF_OUT)/$design.$mode.sdc
