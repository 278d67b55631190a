# wragby_ssa timing ECO

source [file dirname [info script]]/setup.tcl
set stage eco
set previous route
set open_parasitics extract
set flow_corners {SS FF}
set ::clock_tree_built 1
source flow/lib/open.tcl
set_propagated_clock [all_clocks]

# set the repair margins
# Setup keeps 20 ps and hold 15 ps in hand, because sign-off read both up to 9 ps worse than this stage did
# (runs 010 and 014), and the block should keep 10 ps of each for a later metal fix. Eight rounds left one
# net over the slew limit where five left nine (run 016).
set eco_rounds 8
set eco_setup_margin 20
set eco_hold_margin 15

# trim the mean clock arrival
# The L2 slice and the router are balanced to release 1.2's mean arrival at the top's flip-flops, 338.6 ps at
# SS and 205.7 ps at FF (run 017). The tree is built on estimated wires, and once routed its mean lay anywhere
# from 315 to 354 ps at SS over the builds of runs 022 and 023, so it is trimmed here on the extracted tree,
# at both corners. While SS is early by more than half of what a buffer at the root adds (root_delay_step, ps,
# measured in run 023) and FF by more than the tolerance, a BUFx12f goes in ahead of the root buffer, since
# it shifts both corners as the rest of the tree does. The
# trunk's first levels then change Vt one step at a time (SLVT, LVT, RVT), each step chosen to bring the
# larger of the two offsets down and kept only if it does, until it is within mean_arrival_tolerance (ps). An RVT trunk alone had
# brought SS to 337.1 ps and left FF at 190.7 ps, since RVT slows SS more than FF. The FF mean of release 1.2
# and the root buffer's delay at SS (ps) are set here; the SS mean and the tolerance in setup.tcl.
set release_12_mean_arrival_ff 205.7
set root_delay_step 15
proc trunk_levels {count} {
    set levels {}
    set nets [list [[$::block findBTerm clk] getNet]]
    for {set level 1} {$level <= $count} {incr level} {
        set buffers {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend buffers $inst
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        lappend levels $buffers
        set nets $next
    }
    return $levels
}
proc set_level_flavour {buffers suffix} {
    foreach inst $buffers {
        set name [[$inst getMaster] getName]
        regsub {_75t_(L|R|SL)$} $name "_75t_$suffix" name
        $inst swapMaster [$::db findMaster $name]
    }
}
proc mean_offsets {} {
    list [expr {[mean_clock_arrival clk ss] - $::release_12_mean_arrival}] \
        [expr {[mean_clock_arrival clk ff] - $::release_12_mean_arrival_ff}]
}
proc worst_offset {offsets} { expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))} }
set trims {}

# add root delay while both corners are early
set clock_net [[$block findBTerm clk] getNet]
for {set round 0} {$round < 3} {incr round} {
    lassign [mean_offsets] early_ss early_ff
    if {$early_ss > -$root_delay_step / 2 || $early_ff > -$mean_arrival_tolerance} break
    set root [lindex [trunk_levels 1] 0 0]
    set locked {}
    lassign [$root getLocation] x y
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
    }
    global_route -start_incremental
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$clock_net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_root_delay \
        -net_name clock_root_delay
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {![string match clock_root_delay* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
    source tools/hooks/extract.tcl
    lappend trims [format "a root buffer (%+.1f, %+.1f ps)" $early_ss $early_ff]
}

# step the trunk's Vt
# A step is kept only if the offsets measured after it are smaller than before.
set levels [trunk_levels $clock_trunk_trim_levels]
for {set step 0} {$step < 4} {incr step} {
    set offsets [mean_offsets]
    set start_worst [worst_offset $offsets]
    if {$start_worst <= $mean_arrival_tolerance} break
    set best ""
    set best_worst $start_worst
    for {set index 0} {$index < [llength $levels]} {incr index} {
        set buffers [lindex $levels $index]
        set masters [lmap inst $buffers { [$inst getMaster] getName }]
        set current [expr {[string match *_SL [lindex $masters 0]] ? "SL" : [string match *_R [lindex $masters 0]] ? "R" : "L"}]
        foreach next [dict get {SL {L} L {SL R} R {L}} $current] {
            set_level_flavour $buffers $next
            set worst [worst_offset [mean_offsets]]
            foreach inst $buffers master $masters { $inst swapMaster [$db findMaster $master] }
            if {$worst < $best_worst - 0.5} { set best [list $index $next]; set best_worst $worst }
        }
    }
    if {$best eq ""} break
    lassign $best index next
    set buffers [lindex $levels $index]
    set masters [lmap inst $buffers { [$inst getMaster] getName }]
    set_level_flavour $buffers $next
    if {[worst_offset [mean_offsets]] >= $start_worst} {
        foreach inst $buffers master $masters { $inst swapMaster [$db findMaster $master] }
        break
    }
    lappend trims [format "level %d to %s (%+.1f, %+.1f ps)" [expr {$index + 1}] $next {*}$offsets]
}
lassign [mean_offsets] offset_ss offset_ff
puts [format "eco: mean clock arrival %+.1f ps at SS and %+.1f ps at FF from release 1.2's, after %s" $offset_ss $offset_ff \
    [expr {[llength $trims] ? [join $trims {, }] : "no trim"}]]

# bring the stream registers' gated clock forward
# The activation input registers sit two buffer levels below their clock gate, so their clock arrives about
# 9 ps after the top's mean at FF, and the stream inputs, whose budgets count from that mean with a minimum
# input delay of 0, kept only 9.6 ps of hold in sign-off (run 016). Where a gate's registers keep less than
# the hold margin and stream_guard (ps) from a stream input at FF, the buffers between the gate and its
# registers take the SLVT cell of the same size. The footprint and pins are the same, so no wire moves. On
# run 016's routed layout both stream gates qualified (12.1 and 17.5 ps), 31 buffers were swapped, and a
# sign-off timing run of the result read hold +13.9 ps at FF and setup +15.7 ps at SS.
set stream_guard 5.0
set gate_hold [dict create]
set gate_buffers [dict create]
foreach port [get_ports {activation_valid activation_data* weight_valid weight_data* result_ready}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        set register [get_property $pin instance]
        if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} continue
        set net [get_nets -of_objects [get_pins [get_full_name $register]/CLK]]
        set chain {}
        set gate ""
        while {1} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} break
            set cell [get_property $driver instance]
            if {![string match BUF* [get_property $cell ref_name]]} {
                if {[string match ICG* [get_property $cell ref_name]]} { set gate [get_full_name $cell] }
                break
            }
            lappend chain [get_full_name $cell]
            set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
        }
        if {$gate eq "" || ![llength $chain]} continue
        set slack [expr {[get_property $pin slack_min] * 1.0}]
        if {![dict exists $gate_hold $gate] || $slack < [dict get $gate_hold $gate]} { dict set gate_hold $gate $slack }
        foreach name $chain { dict set gate_buffers $gate $name 1 }
    }
}
set swapped 0
dict for {gate slack} $gate_hold {
    if {$slack >= $eco_hold_margin + $stream_guard} continue
    foreach name [dict keys [dict get $gate_buffers $gate]] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set faster [$db findMaster [string map {_75t_L _75t_SL} [$master getName]]]
        if {$faster eq "NULL" || $faster eq $master} continue
        if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
            error "[$faster getName] and [$master getName] differ in size"
        }
        $inst swapMaster $faster
        incr swapped
    }
    puts [format "eco: %s leaves %.1f ps of stream hold at FF, its buffers take SLVT" $gate $slack]
}
puts "eco: $swapped clock buffers below stream register gates take SLVT"

# take back hold buffers that the stream inputs no longer need
# Hold buffers put on a stream input at an earlier stage can outlast the clock arrival that called for them:
# weight_data[24] kept five, with 58 ps of hold slack at FF, and missed setup at SS, which the repair below
# does not mend, since it adds buffers and never takes them off. Where an input's register misses the setup
# margin and its hold slack at FF leaves room, buffers are taken off from the port side, one for each
# hold_trim_step (ps) of hold slack over the margin, and the changed nets are routed again.
set hold_trim_step 20.0
set trimmed {}
set trimmed_nets {}
foreach port [get_ports {activation_valid activation_data* weight_valid weight_data* result_ready}] {
    set chain {}
    set nets {}
    set pin ""
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    while {$net ne "NULL"} {
        lappend nets $net
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { set pin $load; break }
        if {[string match hold* [$inst getName]]} { lappend chain $inst }
        set net [[$inst findITerm Y] getNet]
    }
    if {$pin eq "" || ![llength $chain]} continue
    set endpoint [get_pins [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]
    set setup [expr {[get_property $endpoint slack_max] * 1.0}]
    set hold [expr {[get_property $endpoint slack_min] * 1.0}]
    if {$setup >= $eco_setup_margin} continue
    set count [expr {min([llength $chain], int(($hold - $eco_hold_margin) / $hold_trim_step))}]
    if {$count <= 0} continue
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d of %d hold buffers taken off" [get_full_name $port] $setup $hold $count [llength $chain]]
    lappend trimmed {*}[lmap inst [lrange $chain 0 [expr {$count - 1}]] { $inst getName }]
    lappend trimmed_nets {*}[lmap net $nets { $net getName }]
}
puts "eco: [llength $trimmed] hold buffers taken off stream inputs"
if {[llength $trimmed]} {
    global_route -start_incremental
    remove_buffers {*}$trimmed
    foreach name $trimmed_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

# repair the last misses on extracted wires
source tools/hooks/routed_repair.tcl

# speed up the stream outputs that sign-off's period leaves short
# This stage times the layout at layout_period, and sign-off and flat timing at the SDC's own period, which is
# shorter. The output budget counts from a reference register, and the one that flat timing picks can share
# less of the output registers' clock path than the flow's does (12.5 ps less for result_data[109] in run 025).
# Every stream output whose setup slack at SS falls short of the setup margin plus the
# difference of the two periods therefore has the buffers and inverters between its register and its port
# swapped for the SLVT cell of the same size. Footprint and pins are the same, so no wire moves.
set sdc_channel [open $sdc_file]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp {\n\s*set compute_period ([0-9.]+)} $sdc_text -> signoff_period]} {
    error "eco: $sdc_file gives no compute_period"
}
source tools/hooks/extract.tcl
set signoff_threshold [expr {$eco_setup_margin + $layout_period - $signoff_period}]

# swap a cell's master, held or not
# Port buffers are held since the clock stage so that no repair removes them, and the repairs hold the
# buffers that they add. The same buffer in a faster cell still stands there, so the hold is lifted for the
# swap alone.
proc swap_held {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}
set output_swaps 0
set output_ports 0
foreach port [get_ports {result_data* result_valid activation_ready weight_ready}] {
    set slack [expr {[get_property $port slack_max] * 1.0}]
    if {$slack >= $signoff_threshold} continue
    incr output_ports
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![regexp {^(BUF|INV)} [$master getName]]} break
        set faster [$db findMaster [regsub {_75t_(L|R)$} [$master getName] _75t_SL]]
        if {$faster ne "NULL" && $faster ne $master} {
            if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
                error "[$faster getName] and [$master getName] differ in size"
            }
            if {[string match spare_* [$inst getName]]} { error "eco: spare [$inst getName] on a stream output" }
            swap_held $inst $faster
            incr output_swaps
        }
        set net [[$inst findITerm A] getNet]
    }
}
puts [format "eco: %d stream outputs below %.1f ps of setup at SS, %d buffers and inverters on them take SLVT" \
    $output_ports $signoff_threshold $output_swaps]

# speed up the stream inputs that sign-off's period leaves short
# An input whose setup slack at SS falls short of the same threshold has the buffers and inverters between its
# port and its register swapped for the SLVT cell of the same size, its hold buffers excepted. The swap also
# shortens the path at FF, so it is taken back for any input whose hold slack at FF then falls below the hold
# margin. Inputs that fan out before their register are left alone.
set input_swaps 0
set input_ports 0
foreach port [get_ports {activation_valid activation_data* weight_valid weight_data* result_ready}] {
    set chain {}
    set pin ""
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { set pin $load; break }
        if {![string match hold* [$inst getName]]} { lappend chain $inst }
        set net [[$inst findITerm Y] getNet]
    }
    if {$pin eq "" || ![llength $chain]} continue
    set endpoint [get_pins [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]]
    set setup [expr {[get_property $endpoint slack_max] * 1.0}]
    if {$setup >= $signoff_threshold} continue
    set swapped {}
    foreach inst $chain {
        set master [$inst getMaster]
        set faster [$db findMaster [regsub {_75t_(L|R)$} [$master getName] _75t_SL]]
        if {$faster eq "NULL" || $faster eq $master} continue
        if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
            error "[$faster getName] and [$master getName] differ in size"
        }
        if {[string match spare_* [$inst getName]]} { error "eco: spare [$inst getName] on a stream input" }
        swap_held $inst $faster
        lappend swapped [list $inst $master]
    }
    if {![llength $swapped]} continue
    set hold [expr {[get_property $endpoint slack_min] * 1.0}]
    if {$hold < $eco_hold_margin} {
        foreach item $swapped { swap_held {*}$item }
        puts [format "eco: %s setup %.1f ps, its swap would leave %.1f ps of hold at FF, not taken" \
            [get_full_name $port] $setup $hold]
        continue
    }
    incr input_ports
    incr input_swaps [llength $swapped]
    puts [format "eco: %s setup %.1f ps now %.1f ps, hold %.1f ps" [get_full_name $port] $setup \
        [expr {[get_property $endpoint slack_max] * 1.0}] $hold]
}
puts [format "eco: %d stream inputs below %.1f ps of setup at SS, %d buffers and inverters on them take SLVT" \
    $input_ports $signoff_threshold $input_swaps]

# speed up the other paths that sign-off's period leaves short
# The routed repair aims at the setup margin at layout_period, so a path that it leaves near that margin
# misses at the SDC's period. Each endpoint below the same threshold, worst first, has the gates and buffers of
# its worst path swapped for the SLVT cell of the same size. Registers, hold buffers and spares keep their
# cells. A path's swap is taken back if it leaves any hold slack at FF below the hold margin, or below the
# worst hold slack before the swaps where that was already lower.
set hold_floor [expr {min($eco_hold_margin, [worst_slack -min])}]
set path_swaps 0
set path_count 0
set short_paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $signoff_threshold]
foreach path $short_paths {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint slack_max] >= $signoff_threshold} continue
    set start_inst [get_property [get_property $path startpoint] instance]
    set swapped {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_property $pin instance]
        if {$cell eq "" || $cell eq $start_inst} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL"} continue
        if {[string match hold* [$inst getName]] || [string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} continue
        set faster [$db findMaster [regsub {_75t_(L|R)$} [$master getName] _75t_SL]]
        if {$faster eq "NULL" || $faster eq $master} continue
        if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
            error "[$faster getName] and [$master getName] differ in size"
        }
        swap_held $inst $faster
        lappend swapped [list $inst $master]
    }
    if {![llength $swapped]} continue
    if {[worst_slack -min] < $hold_floor} {
        foreach item $swapped { swap_held {*}$item }
        puts [format "eco: %s, the swap of its path would cut hold below %.1f ps, not taken" \
            [get_full_name $endpoint] $hold_floor]
        continue
    }
    incr path_count
    incr path_swaps [llength $swapped]
}
puts [format "eco: %d endpoints below %.1f ps of setup at SS, %d cells on their paths take SLVT, setup %.1f ps, hold %.1f ps" \
    $path_count $signoff_threshold $path_swaps [worst_slack -max] [worst_slack -min]]

# mend the last slew misses
# The routed repair left a scan net over the library's 320 ps slew limit by 22 ps (run 016). Each such net
# gets a BUFx4 beside its driver. Only the new buffers are legalized, and only the split nets are routed
# again.
source tools/hooks/extract.tcl
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set slow_nets [dict create]
foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    dict set slow_nets [get_full_name $net] 1
}
puts "eco: [dict size $slow_nets] nets over the slew limit"
if {[dict size $slow_nets]} {
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend fixed $inst }
    }
    global_route -start_incremental
    dict for {name value} $slow_nets {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name slew_fix -net_name slew_fix
    }
    detailed_placement
    foreach inst $fixed { $inst setPlacementStatus PLACED }
    foreach inst [$block getInsts] {
        if {![string match slew_fix* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    global_route -end_incremental
    detailed_route -verbose 0
}

source flow/lib/save.tcl
source flow/lib/routed_report.tcl
