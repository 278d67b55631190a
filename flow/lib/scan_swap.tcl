# Scan flip-flops

# swap each flop for its scan twin
# ASAP7's scan flops SDFH and SDFL store what DFFHQN and DFFLQN store and, like them, drive QN only.
# None has an asynchronous reset, so those flops are barred in synthesis.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size suffix]} continue
    set twin [$db findMaster SDF${edge}x${size}_$suffix]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }

    # keep the name, nets and placement group
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    # make the twin, with SE on scan_en and SI open until stitching
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $scan }
    incr swapped
}
puts "scan: $swapped flip-flops swapped for their scan twins"
global_connect
