# Parasitics of one stage as SPEF

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/libraries.tcl
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# extract a routed stage, or estimate a placed one
# ASAP7 has one set of wire values, so the file serves every corner.
if {$::env(CHECK_EXTRACT)} {
    puts "flat-timing: extracting the parasitics of $design from $::env(CHECK_DB)"
    source tools/hooks/extract.tcl
    write_spef $::env(CHECK_SPEF)
} else {
    puts "flat-timing: estimating the parasitics of $design from $::env(CHECK_DB)"
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
