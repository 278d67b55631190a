# Picture of the functional ECO's wires

source flow/wragby_ssa/setup.tcl
source flow/lib/physical.tcl
read_def $build_dir/final.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep the changed nets' wires alone
# Every other wire, the power grid and every cell on no changed net are taken out of this session only, so
# that the new wires and the cells that they join stand out.
set report [open $build_dir/reports/functional_eco.txt]
set changed [lrange [lsearch -inline [split [read $report] \n] {nets_routed *}] 2 end]
close $report
if {![llength $changed]} { error "picture: no changed net in the ECO's report" }
foreach net [$block getNets] {
    if {[$net getName] in $changed} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

# frame the changed nets' pins
set xs {}
set ys {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
}
set margin [expr {3 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {$value / double($dbu)} }]
puts "picture: area [join $area { }] um"

# keep the cells on those nets alone
set keep {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] { dict set keep [[$iterm getInst] getName] 1 }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]]} { odb::dbInst_destroy $inst }
}
save_image -area $area -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 600.0}] $build_dir/reports/functional_eco.png
