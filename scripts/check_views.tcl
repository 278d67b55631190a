# Hand-off views read back

set level $::env(CHECK_LEVEL)
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : {}}]
set platform $::env(PLATFORM_DIR)
set report [open $::env(CHECK_REPORT) w]

proc emit {args} {
    puts $::report [join $args " "]
    flush $::report
}

proc mark {text} { puts "check: $text" }

# SRAMs of the kit, by their own views
set sram_names {fakeram_256x128 fakeram7_64x256}

# read the physical views
# The kit's cells come first, then the SRAMs and the hardened blocks below the level, then the level.
proc read_physical {names} {
    global platform views
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach name $::sram_names { read_lef $platform/lef/$name.lef }
    foreach name $names { read_lef $views/$name/$name.lef }
}

# read the timing views of one corner
proc read_timing {names} {
    global platform views corner
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
            if {![llength $found]} { error "no $group $flavour $corner library" }
            read_liberty [lindex [lsort $found] end]
        }
    }
    foreach name $::sram_names { read_liberty $platform/lib/NLDM/$name.lib }
    foreach name $names { read_liberty $views/$name/${name}_[string tolower $corner].lib }
}

# report each port's worst setup and hold slack
# An input's slack is taken at the pins that its wire reaches, since the timer's slack at an input port
# that reaches no check is its arrival negated. Ports held by case analysis are left out by the caller.
proc port_slacks {} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            set setup INF
            set hold INF
            foreach pin [get_fanout -from $port -pin_levels 1 -flat] {
                if {[get_property $pin is_port]} continue
                foreach {name delay} {setup slack_max hold slack_min} {
                    set slack [get_property $pin $delay]
                    if {[set $name] eq "INF" || $slack < [set $name]} { set $name $slack }
                }
            }
        } else {
            set setup [get_property $port slack_max]
            set hold [get_property $port slack_min]
        }
        emit port_slack [get_full_name $port] $direction $setup $hold
    }
}

# report the clock arrival at each reference pin that the constraints name
proc reference_arrivals {sdc} {
    set text [read [set file [open $sdc]]]
    close $file
    foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $name -> pin_name
        set pin [get_pins $pin_name]
        emit reference $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
    }
}

# read a mode's constraints between marks
# The caller counts every warning between the marks, so a name that matches nothing fails.
proc read_mode {sdc} {
    mark "reading $sdc"
    read_sdc $sdc
    mark "read $sdc"
    emit clocks [llength [all_clocks]]
}

if {$step eq "views"} {
    # read the level's own views
    read_physical [concat $blocks $level]
    read_timing [concat $blocks $level]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} { error "the LEF holds no macro $level" }
    emit lef_size [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
    foreach term [$master getMTerms] {
        set layers {}
        foreach pin [$term getMPins] { foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] } }
        emit lef_pin [$term getName] [$term getIoType] [$term getSigType] {*}[lsort -unique $layers]
    }
    emit lef_obstructions {*}[lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
    if {$cell eq ""} { error "the Liberty view holds no cell ${level}_$corner/$level" }
    foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
        emit lib_pin [get_full_name $pin] [get_property $pin direction]
    }

    # link the netlist against them
    mark "linking $level"
    read_verilog $views/$level/$level.v
    link_design $level
    mark "linked $level"
    foreach port [get_ports *] { emit port [get_full_name $port] [get_property $port direction] }
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] { dict incr masters [[$inst getMaster] getName] }
    dict for {name count} $masters {
        if {[get_lib_cells -quiet */$name] eq ""} { emit no_timing_view $name $count }
    }
    emit instances [llength [[ord::get_db_block] getInsts]]

    # annotate the parasitics of this corner
    read_spef $views/$level/${level}_[string tolower $corner].spef

    # list each unannotated driver with its loads
    # A driver with no load needs no parasitics, so the caller judges only those with loads.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[string match Found* $line]} { emit annotation $line; continue }
        if {[get_pins -quiet $line] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $line]]
        } elseif {[get_ports -quiet $line] ne ""} {
            set net [get_nets -quiet $line]
            if {$net eq ""} { error "no net carries the name of port $line" }
        } else {
            error "report_parasitic_annotation names $line, which is no pin or port"
        }
        set loads 0
        if {$net ne "" && $net ne "NULL"} {
            incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        emit unannotated $line $loads
    }

    # read the constraints of a mode
    if {[info exists ::env(CHECK_MODE)]} {
        read_mode $views/$level/$level.$::env(CHECK_MODE).sdc
    }
} elseif {$step eq "flat"} {
    # link the level with the netlists of its blocks
    # This step runs in the stand-alone timer, which keeps the blocks' pins that their parasitics name.
    read_timing {}
    foreach name $blocks { read_verilog $views/$name/$name.v }
    read_verilog $views/$level/$level.v
    link_design $level
    set sdc $views/$level/$level.func.sdc
    read_mode $sdc
    read_spef $views/$level/${level}_[string tolower $corner].spef
    foreach name $blocks {
        foreach inst [get_cells -filter "ref_name == $name" *] {
            read_spef -path [get_full_name $inst] $views/$name/${name}_[string tolower $corner].spef
        }
    }
    port_slacks
    reference_arrivals $sdc
} elseif {$step eq "model"} {
    # time the level's timing view in a wrapper
    read_physical $level
    read_timing $level
    read_verilog $::env(CHECK_WRAPPER)
    link_design ${level}_wrapper
    read_mode $::env(CHECK_SDC)
    port_slacks
} else {
    error "unknown step $step"
}
close $report
