# Failing endpoints by class

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)
set check $::env(CHECK_PATHS)

# read one corner's cells and the level's macros
set ::env(FLOW_CORNER) $corner
set ::env(BUILD_DIR) build/$level
source flow/$level/setup.tcl
source flow/lib/libraries.tcl
read_verilog $::env(CHECK_NETLIST)
link_design $level

# read the parasitics, then the constraints on the built tree
# The SDC picks the register nearest the mean clock arrival as it is read, as sign-off does after extraction.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# name the class of a path
# Classes follow the pipeline of each level. A path is put in the first class that matches its ends.
proc path_class {level start end start_clock end_clock} {
    set start_port [expr {[string first / $start] < 0}]
    set end_port [expr {[string first / $end] < 0}]
    if {$level eq "ssa_tile"} {
        if {$start_port || $end_port} { return "tile ports" }
        if {[string match *product_* $end] || [string match u_window_row* $start]} { return "window read, offset select and multiply" }
        if {[string match *u_convert* $start] || [string match *u_convert* $end] || [string match *drain* $end]} { return "drain and FP32 conversion" }
        if {[string match u_accum* $end] || [string match *u_column_add* $end]} { return "column sum into the accumulator file" }
        if {[string match *partial_* $end]} { return "align and compress" }
        return "other tile logic"
    }
    if {$start_clock ne $end_clock} { return "crossings" }
    if {$end_clock eq "hclk"} { return "AHB-Lite" }
    if {[regexp {^(activation_|weight_|result_)} $start] || [regexp {^(activation_|weight_|result_)} $end]} { return "stream ports" }
    if {[string match u_tile_*/* $end] || [string match u_dist.* $end]} { return "distribution" }
    if {[string match u_tile_*/* $start] || [string match u_gather.* $end] || [string match u_staging.* $end]} { return "gather" }
    if {$start_port || $end_port} { return "other ports" }
    if {[string match u_feeder.*u_sram* $end]} { return "activation buffer writes" }
    if {[string match u_weights.*u_sram* $end]} { return "weight bank writes" }
    if {[string match u_seq.* $end]} { return "sequencer" }
    return "other top logic"
}

# collect the failing endpoints
# One path to each endpoint, the worst, with every endpoint below zero.
set delay [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
set count [dict create]
set worst [dict create]
set example [dict create]
set listed {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set start_clock [get_full_name [get_property $path startpoint_clock]]
    set end_clock [get_full_name [get_property $path endpoint_clock]]
    set class [path_class $level $start $end $start_clock $end_clock]
    dict incr count $class
    lappend listed [list $slack $class "$start -> $end"]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class "$start -> $end"
    }
}

# write the table
set out [open $report_file w]
set total 0.0
foreach item $listed { set total [expr {$total + [lindex $item 0]}] }
puts $out [format "%s %s %s %s: %d failing endpoints, total %.1f ps" $level $mode $corner $check [llength $paths] $total]
foreach class [lsort [dict keys $count]] {
    set line [format "%-42s %6d %8.1f ps  %s" $class [dict get $count $class] [dict get $worst $class] [dict get $example $class]]
    puts $out $line
    puts "endpoint-classes: $line"
}
puts $out "worst endpoints:"
foreach item [lrange [lsort -real -index 0 $listed] 0 39] {
    lassign $item slack class ends
    puts $out [format "  %8.1f ps  %-40s %s" $slack $class $ends]
}

# measure the tile pins' outside delays
# At the top, each tile input's data arrives at the pin some time after the mean clock arrival over the top's
# flip-flops, and each output's data must reach the pin some time before the next mean arrival. The top
# balances the tiles' flip-flops to that mean, so these are the delays that the tile sees outside its pins.
if {$level eq "wragby_ssa" && $check eq "setup"} {
    set mean [mean_clock_arrival clk]
    set period [get_property [get_clocks clk] period]
    set groups [dict create]
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ssa_tile" *]] {
        set name [get_full_name $pin]
        regexp {/([a-z_0-9]+)(\[|$)} $name -> port
        if {$port in {clk scan_in scan_out scan_en test_mode}} continue
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {abs($arrival) > 1e6} continue
        if {[get_property $pin direction] eq "input"} {
            set outside [expr {$arrival - $mean}]
        } else {
            set slack [get_property $pin slack_max]
            if {abs($slack) > 1e6} continue
            set outside [expr {$mean + $period - ($arrival + $slack)}]
        }
        if {![dict exists $groups $port] || $outside > [lindex [dict get $groups $port] 0]} {
            dict set groups $port [list $outside $name [get_property $pin direction]]
        }
    }
    puts $out [format "tile pins, outside delay against the mean arrival of %.1f ps:" $mean]
    foreach port [lsort [dict keys $groups]] {
        lassign [dict get $groups $port] outside name direction
        set line [format "  %-20s %-6s %7.1f ps  %s" $port $direction $outside $name]
        puts $out $line
        puts "endpoint-classes: $line"
    }
}
close $out
puts "endpoint-classes: [llength $paths] failing endpoints of $level ($mode, $corner, $check) in $report_file"
