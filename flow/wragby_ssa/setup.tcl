# wragby_ssa settings

# design
set design wragby_ssa
set build_dir $::env(BUILD_DIR)
set netlist $build_dir/synth.v
set sdc_file constraints/wragby_ssa.func.sdc

# layout period
# The layout is built at 714 ps, the period at which these scripts route and close (run 023): at 700 ps global
# route overflowed between the staging SRAMs. Synthesis and every stage give it to the SDC as ::build_period,
# and sign-off times the routed layout at the SDC's own period, which is shorter.
# Block views and checks read the SDC without it.
set layout_period 714
set tile_views build/ssa_tile/views
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef $::env(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
    $tile_views/ssa_tile.lef]
set macro_libs [list $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
    $tile_views/ssa_tile_{corner}.lib]

# routing
# Signals use M2 to M7 and pass over the tiles on M6 and M7; M8 and M9 hold the power mesh.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M7}

# floorplan
# The die (408.132 x 255.420 um, 1.598:1) is frozen in the floorplan script.
set edge_margin 2.16
set tile_channel 10.8
set sram_channel 8.1
set staging_channel 16.2
set macro_halo 2.0
set grid_halo {2.0 1.0 2.0 1.0}
set tap_distance 25

# pins
# Streams face the L2 slice on the north edge above the middle of the band; the fabric, clocks, resets and
# scan ports use the south edge, with clk at its middle.
set pin_file flow/wragby_ssa/pins.txt

# power grid
# Supply bumps stand on a 21.6 um grid over the M9 straps, each column of bumps on one net, VDD and VSS in
# turn (signoff/wragby_ssa.toml, [power] sources). M9 straps alternate at the bump pitch, so every bump lands
# on a strap of its net.
set bump_pitch 21.6
set mesh_pitch $bump_pitch

# scan
# Chains 0 to 7 run on clk, each through the top's own flops near tile k and then tile k's two chains.
# Chain 8 holds the hclk flops.
set scan_chains 9
set scan_domains {clk {0 1 2 3 4 5 6 7} hclk {8}}
set scan_strip_rows 2
set scan_blocks {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# placement
# In this sparse die the placer's own repair passes buffered the long wires of its early, spread-out
# placements and grew the logic by half or more (runs/005), so repair waits for the legal placement.
set place_density 0.60
# Each tile's distribution registers stand beside their tile's pins, with the long wire ahead of them
# (flow/lib/near_pins.tcl). 30 um leaves nine in ten where global placement puts them (run 025).
set near_pin_registers {u_dist.g_tile*}
set near_pin_distance 30
set place_options {-keep_resize_below_overflow 0}

# spare cells
# The top's logic is spread thin through the band and the channels between the tiles, so a group is seeded in
# each 60 um square that holds logic, and groups are added until no logic cell lies farther than 30 um from
# one at placement. The spares are sited before placement's setup repair, whose buffers along long wires can
# stand where no logic stood: at a site reach of 34 um, one such buffer on the die's west edge lay 52.6 um from
# a spare (run 025). At 30 um the farthest spare of a kind lies about 44 um away on the final layout, within
# the 50 um that a metal fix at the top may run on M2 to M7. That takes about 1.8% of the placed cells, more
# than the usual 1%, because of that spread.
set spare_pitch 60
set spare_site_reach 30
set spare_reach 50

# reports
set register_files {}
set path_probes {}

# floorplan checks
set pin_sides {top {activation_* weight_* result_*} bottom *}
set top_signal_layer M7
set supply_pin_layer M9
set max_utilization_growth 0.04
set macro_orientations {ssa_tile {R0 MX} fakeram* {R0 MY}}
set macro_rows {ssa_tile {R0 MX}}
set macro_keepout $macro_halo

# repair margins
# Setup keeps 15 ps in hand for the routed wires. Hold keeps 20 ps at FF, for routing and for the SRAMs,
# whose typical views take the 10% derate only.
set setup_margin 15
set hold_margin 20
set route_adjustment 0.25

# mean clock arrival
# The timing ECO trims the first trunk levels of the clk tree to hold the mean arrival at the top's flip-flops
# within the tolerance of release 1.2's, in ps at SS.
set release_12_mean_arrival 338.6
set mean_arrival_tolerance 5
set clock_trunk_trim_levels 4
