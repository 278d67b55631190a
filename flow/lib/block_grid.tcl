# Block power grid

# connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build rails and straps
# The M5 straps are the block's supply pins, which the level above joins from M6.
define_pdn_grid -name block -voltage_domains CORE -pins M5
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
pdngen
