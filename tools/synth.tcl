# Synthesis script

# read the arguments
set options [dict create -threads 4 -files {} -macro_libs {} -blackbox {} -keep {} -resets {} -effort medium -sdc_globals {}]
foreach {key value} $argv {
    if {![dict exists $options $key] && $key ni {-top -out -sdc}} { error "synth.tcl: unknown option $key" }
    dict set options $key $value
}
foreach key {-top -out -sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is required" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
set_thread_count [dict get $options -threads]

# read the SS standard cells
# LVT is read first, so it gives the units and is the main flavour. RVT and SLVT are offered beside it,
# and the SLVT share is reported after placement.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $flavour SS library, found [llength $found]" }
        read_liberty $found
    }
}

# read the macros last
foreach lib [dict get $options -macro_libs] { read_liberty $lib }

# bar cells
# DFFHQx4, DFFLQx4, DFFASRHQNx1 and the latches have no scan twin. Scan flops and clock gates are placed by
# the flow or instantiated in the RTL. The fractional drives are barred as the platform does, against crowding.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# load the kit's wires
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# keep registers as written
# The sign-off RTL check pairs registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# name the resets
if {[llength [dict get $options -resets]]} { set_reset_inputs [dict get $options -resets] }

# keep the named modules
foreach module [dict get $options -keep] { set_keep_hierarchy -in_place $module }

# read the sources
set boxes {}
foreach module [dict get $options -blackbox] { lappend boxes -blackbox $module }
read_rtl -top $top -ignore_assertions {*}$boxes {*}[dict get $options -files]
link_design

# keep the clock gates
# The RTL instantiates the library's gates, which must stay as placed even where an enable is constant.
set gates [get_cells -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# read the constraints
# -sdc_globals gives Tcl globals that the SDC reads, as name and value pairs, such as the period that a level's
# layout is built at where it differs from the one it is signed off at.
foreach {name value} [dict get $options -sdc_globals] { set ::$name $value }
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# synthesize and report
synthesize -effort [dict get $options -effort] -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v
