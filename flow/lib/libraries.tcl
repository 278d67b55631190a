# Timing libraries

# read the three flavours of each corner, then the macros
# Where the kit has two releases of a library, the later one is read. A stage that repairs hold loads the
# slow and fast corners together (flow_corners); a macro file named with {corner} is read in each corner's view.
set platform $::env(PLATFORM_DIR)
set lib_corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set lib_corners [expr {[info exists flow_corners] ? $flow_corners : [list $lib_corner]}]
if {[llength $lib_corners] > 1} { define_corners {*}[string tolower $lib_corners] }
foreach corner $lib_corners {
    set scene [expr {[llength $lib_corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach flavour {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
            if {![llength $found]} { error "no $group $flavour $corner library" }
            read_liberty {*}$scene [lindex [lsort $found] end]
        }
    }
    foreach lib $macro_libs { read_liberty {*}$scene [string map [list \{corner\} [string tolower $corner]] $lib] }
}
