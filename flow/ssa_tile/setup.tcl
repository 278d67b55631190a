# ssa_tile settings

# design
set design ssa_tile
set build_dir $::env(BUILD_DIR)
set netlist $build_dir/synth.v
set sdc_file constraints/ssa_tile.func.sdc
set macro_lefs {}
set macro_libs {}

# routing
# Tiles route on M1 to M5, and their supply straps on M5 are the pins that the top joins.
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layers {M3 M5}

# floorplan
# The outline was sized at RTL freeze for 68% at the start of placement, and about 4/3 as wide as it is tall, so
# that four tiles in a row fill a die 1.6 times as wide as it is tall. The floorplan check holds the start
# utilization in the frozen core to one point of 68%.
set core_utilization 0.68
set core_space 1.08
set tap_distance 25

# pins on the north edge, west to east
# Window and accumulator strobes face the activation feeder, the control pins sit near the middle, then the
# weight block and the drain port. Each group keeps its bits in order. The places are frozen with the
# outline and listed in pins.txt.
set pin_file flow/ssa_tile/pins.txt

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.976

# scan
set scan_chains 2
set scan_domains {clk {0 1}}

# placement
set place_density 0.74
set place_options {}

# spare cells
# A group is seeded in each 22 um square of the tile, sixteen in all, and moved to the centre of the cells it
# serves, so that no logic cell lies farther than 22 um from one at placement. Legalization and later
# buffers took that to about 26 um for the farthest spare of a kind, within the 30 um that a metal fix in the
# tile may run on M2 to M5. The groups come to about 1.2% of the placed cells.
set spare_pitch 22
set spare_site_reach 22
set spare_reach 30

# reports
# The register files are kept as modules in synthesis, so their cells carry their instance names. The window
# read probe runs from the window halves through the PE read multiplexers to the product registers.
set register_files {window u_window_row* accumulator u_accum.*}
set path_probes [list window_read {u_window_row*.half?_q*/CLK} {g_column*.u_pe_row*.product_*/D}]

# views
set abstract_layers {M1 M2 M3 M4 M5}
set block_clock_latency 300

# floorplan checks
set pin_sides {top *}
set top_signal_layer M5
set supply_pin_layer M5
set max_utilization_growth 0.04
set macro_orientations {}
set macro_rows {}
set macro_keepout 0

# repair margins
# Setup keeps 15 ps in hand for the routed wires. Hold keeps 20 ps at FF, for routing and for flat timing.
set setup_margin 15
set hold_margin 20
set route_adjustment 0.25
