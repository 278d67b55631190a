# Hand-off timing view, one corner a session

source flow/$::env(FLOW_BLOCK)/setup.tcl
set build_dir $::env(HANDOFF_LAYOUT)
set previous final
set output $::env(HANDOFF_OUT)

# time the hardened blocks by their hand-off views
# Those are written on the blocks' sign-off parasitics, as this view is, where the views of record that the
# layout was built with rest on the flow's own extraction.
foreach name $::env(HANDOFF_BLOCKS) {
    set macro_libs [lmap lib $macro_libs {
        expr {[file tail $lib] eq "${name}_{corner}.lib" ? "[file dirname $output]/$name/${name}_{corner}.lib" : $lib}
    }]
}

# read the constraints without a driving cell
# The view must not count a driver into its arcs, since the level above has its own.
set ::sdc_no_driver 1
set ::flow_view 1
set ::clock_tree_built 1
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# stop on a library of another corner
# With several corners loaded, the view would take the slow corner's clock-to-output and hide hold misses
# at the level above, so each corner's view needs a session of its own.
foreach library [get_libs *] {
    set name [get_name $library]
    if {[regexp {_(SS|TT|FF)(_|$)} $name -> corner] && $corner ne $lib_corner} {
        error "$name is loaded in the $lib_corner session of the timing view"
    }
}

# time the routed block on the sign-off parasitics
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design}_$lib_corner $output/${design}_[string tolower $lib_corner].lib

# measure the clock arrival at the level's own flops
# Arrival is the rising edge at each flop's clock pin, midway between early and late as sign-off counts it,
# from the block's clock pin with no driver outside. Port flops are those that a data port reaches or that
# reach one; the scan ports are left out, since scan_en reaches every flop.
set inputs [get_ports -quiet [lsearch -all -inline -regexp -not \
    [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(scan_en|test_mode|scan_in\[)}]]
set outputs [get_ports -quiet [lsearch -all -inline -regexp -not \
    [lmap port [all_outputs] { get_full_name $port }] {^scan_out\[}]]
set port_flops {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    dict set port_flops [get_full_name [get_property $pin instance]] 1
}

# write each clock's arrival over all flops and over the port flops
set report [open $output/${design}_clock_[string tolower $lib_corner].txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set all {}
    set ports {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set instance [get_property $pin instance]
        if {![regexp {^(DFF|SDF)} [get_property $instance ref_name]]} continue
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        lappend all $arrival
        if {[dict exists $port_flops [get_full_name $instance]]} { lappend ports $arrival }
    }
    foreach {group values} [list flops $all port_flops $ports] {
        if {![llength $values]} { error "no $group on $name" }
        puts $report [format "%s %s count %d min_ps %.1f mean_ps %.1f max_ps %.1f" $name $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
}
close $report
