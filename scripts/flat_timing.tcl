# Flat timing of both levels

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set tree_built $::env(CHECK_TREE)

# read one corner's cells and the SRAMs
# The tiles are linked from their own netlist, so the tile's timing views are left out.
set ::env(FLOW_CORNER) $corner
set ::env(BUILD_DIR) build/wragby_ssa
source flow/wragby_ssa/setup.tcl
set macro_libs [lsearch -all -inline -not $macro_libs *ssa_tile*]
source flow/lib/libraries.tcl

# link the tile netlist under the top
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design wragby_ssa
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ssa_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} { error "expected eight ssa_tile instances, found [llength $tiles]" }

# read the top's constraints
# Port budgets count from the mean register arrival once the trees exist, as in sign-off. Sign-off of the top
# takes the mean over the top's own flip-flops, since the tiles are blocks there, so this session names the
# register that the reference step chose among them.
set ::clock_tree_built $tree_built
set step $::env(CHECK_STEP)
if {$step eq "time" && $tree_built} {
    set ::sdc_reference_clk $::env(CHECK_REFERENCE_CLK)
}
read_sdc constraints/wragby_ssa.$mode.sdc
if {$tree_built} { set_propagated_clock [all_clocks] }

# read the parasitics of each level
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(CHECK_TILE_SPEF) }

# choose the reference register of clk
# The register nearest the mean arrival over the top's own rising-edge flip-flops, each midway between its early
# and late arrival, as sign-off counts it. Spares with tied clocks are clocked by nothing and drop out.
if {$step eq "reference"} {
    if {!$tree_built} { error "no reference register before the clock tree" }
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name]} continue
        set cell [get_property [get_property $pin instance] ref_name]
        if {![regexp {^(DFF|SDF)} $cell]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            error "$name has no clock arrival ($early, $late)"
        }
        lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
    }
    if {[llength $arrivals] < 100} { error "only [llength $arrivals] of the top's flip-flops are clocked by clk" }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lsort -dictionary -index 1 \
        [lmap item $arrivals { list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] [lindex $item 1] }]]]
    lassign [lindex $ranked 0] gap name arrival
    puts "flat-timing: $mode $corner reference $name at [format %.1f $arrival] ps, mean [format %.1f $mean] ps over [llength $arrivals] flip-flops"
    set out [open $report_file w]
    puts $out "reference_clk $name"
    puts $out "reference_arrival_ps [format %.1f $arrival]"
    puts $out "reference_mean_ps [format %.1f $mean]"
    puts $out "reference_flops [llength $arrivals]"
    close $out
    exit 0
}

set lines {}
proc figure {name value} {
    lappend ::lines "$name $value"
    puts "flat-timing: $::mode $::corner $name $value"
}

# report slack
figure setup_wns_ps [format %.1f [worst_slack -max]]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [format %.1f [worst_slack -min]]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > [file rootname $report_file].setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > [file rootname $report_file].hold.txt

# report the stream ports
# Worst slack from the stream inputs and to the stream outputs, at the session's corner.
if {$mode eq "func"} {
    set stream_inputs [get_ports {activation_valid activation_data* weight_valid weight_data* result_ready}]
    set stream_outputs [get_ports {activation_ready weight_ready result_valid result_data*}]
    foreach {name option ports} [list stream_inputs -from $stream_inputs stream_outputs -to $stream_outputs] {
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1]
            if {![llength $paths]} { error "no $side path $option the $name" }
            figure ${name}_${side}_ps [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
}

# measure each flop's clock arrival
# Latency is the late rising arrival at the flop's clock pin, derates included, and skew is the spread of
# those arrivals over a clock, or over one tile's flops.
if {$mode eq "func" && $tree_built} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set low 1e9
        set high -1e9
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {![regexp {^(DFF|SDF)} $cell]} continue
            set arrival [get_property $pin arrival_max_rise]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            set instance [get_full_name $pin]
            if {[regexp {^(u_tile_[0-9]+)/} $instance -> tile]} {
                if {![info exists tile_low($tile)]} { set tile_low($tile) 1e9; set tile_high($tile) -1e9 }
                set tile_low($tile) [expr {min($tile_low($tile), $arrival)}]
                set tile_high($tile) [expr {max($tile_high($tile), $arrival)}]
            }
        }
        if {$high < $low} { error "no flops on $name" }
        figure latency_min_ps_$name [format %.1f $low]
        figure latency_max_ps_$name [format %.1f $high]
        figure skew_ps_$name [format %.1f [expr {$high - $low}]]
    }
    foreach tile $tiles {
        if {![info exists tile_low($tile)]} { error "no clocked flops found in $tile" }
        figure latency_min_ps_$tile [format %.1f $tile_low($tile)]
        figure latency_max_ps_$tile [format %.1f $tile_high($tile)]
        figure skew_ps_$tile [format %.1f [expr {$tile_high($tile) - $tile_low($tile)}]]
    }
    report_clock_latency > [file rootname $report_file].latency.txt
}

# probe the window read ports of every tile
# The probe of the tile's own placement report, from the window halves to the PE product registers.
if {$mode eq "func"} {
    set ::env(BUILD_DIR) build/ssa_tile
    source flow/ssa_tile/setup.tcl
    foreach {name from to} $path_probes {
        set worst 1e9
        set all_starts {}
        set all_ends {}
        foreach tile $tiles {
            set starts [get_pins -quiet $tile/$from]
            set ends [get_pins -quiet $tile/$to]
            if {![llength $starts] || ![llength $ends]} { error "path probe $name matches no pins in $tile" }
            lappend all_starts {*}$starts
            lappend all_ends {*}$ends
            set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
            if {![llength $paths]} { error "path probe $name finds no path in $tile" }
            set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
            figure ${name}_slack_ps_$tile [format %.1f $slack]
            set worst [expr {min($worst, $slack)}]
        }
        figure ${name}_slack_ps [format %.1f $worst]
        report_checks -from $all_starts -to $all_ends -format full_clock_expanded \
            > [file rootname $report_file].$name.txt
    }
}

set out [open $report_file w]
puts $out [join $lines \n]
close $out
