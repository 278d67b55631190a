# Timing of the changed paths

source flow/wragby_ssa/setup.tcl
set ::clock_tree_built 1

# open one layout at one corner on its sign-off parasitics
source flow/lib/libraries.tcl
read_db $::env(PATHS_DB)
source flow/lib/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# report the worst slack through each changed pin
# Setup is read at SS and hold at FF. Registers are found by name, so both releases give the same rows.
set check [expr {$lib_corner eq "FF" ? "slack_min" : "slack_max"}]
set report [open $::env(PATHS_REPORT) w]
set points {}
foreach port {ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_hwrite ahb_hrdata[8] ahb_hrdata[9]} {
    lappend points $port [get_ports $port]
}
foreach register {u_ahb.phase[1]* u_ahb.ahb_hreadyout* u_ahb.ahb_hresp*} {
    set inst [get_cells $register]
    lappend points "[get_full_name $inst]/D" [get_pins [get_full_name $inst]/D]
}
foreach {name object} $points {
    set slack [get_property $object $check]
    if {$slack eq "" || $slack eq "INF"} { error "changed paths: no timed path through $name" }
    set line [format "%s %s %s %.1f" $lib_corner [expr {$check eq "slack_max" ? "setup" : "hold"}] $name [expr {$slack * 1.0}]]
    puts $line
    puts $report $line
}
close $report
