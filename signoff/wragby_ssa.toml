include = "signoff/wragby_ssa.limits.toml"
design = "designs/wragby_ssa.json"

[files]
synth = "build/wragby_ssa/synth.v"
def = "build/wragby_ssa/final.def"
gds = "build/wragby_ssa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wragby_ssa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wragby_ssa.shift.sdc"]

# drivers and loads, functional
# The stream and AHB-Lite budgets are the specification's; scan ports take the budgets stated in
# constraints/wragby_ssa.func.sdc.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.071]
output_ns = [0.0, 0.071]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# tester interface, shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8


# supply bumps
# Bumps stand on a 43.2 um grid over the M9 straps, VDD and VSS in a checkerboard, each a 16 um pad. A bump
# feeds its strap at three points 6 um apart, under the pad. The bump pitch is bump_pitch in
# flow/wragby_ssa/setup.tcl, and the mesh is laid at half of it.
[power]
sources.VDD = [
    ["M9", 9.76, 3.76], ["M9", 9.76, 9.76], ["M9", 9.76, 15.76],
    ["M9", 9.76, 90.16], ["M9", 9.76, 96.16], ["M9", 9.76, 102.16],
    ["M9", 9.76, 176.56], ["M9", 9.76, 182.56], ["M9", 9.76, 188.56],
    ["M9", 52.96, 46.96], ["M9", 52.96, 52.96], ["M9", 52.96, 58.96],
    ["M9", 52.96, 133.36], ["M9", 52.96, 139.36], ["M9", 52.96, 145.36],
    ["M9", 52.96, 219.76], ["M9", 52.96, 225.76], ["M9", 52.96, 231.76],
    ["M9", 96.16, 3.76], ["M9", 96.16, 9.76], ["M9", 96.16, 15.76],
    ["M9", 96.16, 90.16], ["M9", 96.16, 96.16], ["M9", 96.16, 102.16],
    ["M9", 96.16, 176.56], ["M9", 96.16, 182.56], ["M9", 96.16, 188.56],
    ["M9", 139.36, 46.96], ["M9", 139.36, 52.96], ["M9", 139.36, 58.96],
    ["M9", 139.36, 133.36], ["M9", 139.36, 139.36], ["M9", 139.36, 145.36],
    ["M9", 139.36, 219.76], ["M9", 139.36, 225.76], ["M9", 139.36, 231.76],
    ["M9", 182.56, 3.76], ["M9", 182.56, 9.76], ["M9", 182.56, 15.76],
    ["M9", 182.56, 90.16], ["M9", 182.56, 96.16], ["M9", 182.56, 102.16],
    ["M9", 182.56, 176.56], ["M9", 182.56, 182.56], ["M9", 182.56, 188.56],
    ["M9", 225.76, 46.96], ["M9", 225.76, 52.96], ["M9", 225.76, 58.96],
    ["M9", 225.76, 133.36], ["M9", 225.76, 139.36], ["M9", 225.76, 145.36],
    ["M9", 225.76, 219.76], ["M9", 225.76, 225.76], ["M9", 225.76, 231.76],
    ["M9", 268.96, 3.76], ["M9", 268.96, 9.76], ["M9", 268.96, 15.76],
    ["M9", 268.96, 90.16], ["M9", 268.96, 96.16], ["M9", 268.96, 102.16],
    ["M9", 268.96, 176.56], ["M9", 268.96, 182.56], ["M9", 268.96, 188.56],
    ["M9", 312.16, 46.96], ["M9", 312.16, 52.96], ["M9", 312.16, 58.96],
    ["M9", 312.16, 133.36], ["M9", 312.16, 139.36], ["M9", 312.16, 145.36],
    ["M9", 312.16, 219.76], ["M9", 312.16, 225.76], ["M9", 312.16, 231.76],
    ["M9", 355.36, 3.76], ["M9", 355.36, 9.76], ["M9", 355.36, 15.76],
    ["M9", 355.36, 90.16], ["M9", 355.36, 96.16], ["M9", 355.36, 102.16],
    ["M9", 355.36, 176.56], ["M9", 355.36, 182.56], ["M9", 355.36, 188.56],
    ["M9", 398.56, 46.96], ["M9", 398.56, 52.96], ["M9", 398.56, 58.96],
    ["M9", 398.56, 133.36], ["M9", 398.56, 139.36], ["M9", 398.56, 145.36],
    ["M9", 398.56, 219.76], ["M9", 398.56, 225.76], ["M9", 398.56, 231.76],
]
sources.VSS = [
    ["M9", 7.16, 46.96], ["M9", 7.16, 52.96], ["M9", 7.16, 58.96],
    ["M9", 7.16, 133.36], ["M9", 7.16, 139.36], ["M9", 7.16, 145.36],
    ["M9", 7.16, 219.76], ["M9", 7.16, 225.76], ["M9", 7.16, 231.76],
    ["M9", 50.36, 3.76], ["M9", 50.36, 9.76], ["M9", 50.36, 15.76],
    ["M9", 50.36, 90.16], ["M9", 50.36, 96.16], ["M9", 50.36, 102.16],
    ["M9", 50.36, 176.56], ["M9", 50.36, 182.56], ["M9", 50.36, 188.56],
    ["M9", 93.56, 46.96], ["M9", 93.56, 52.96], ["M9", 93.56, 58.96],
    ["M9", 93.56, 133.36], ["M9", 93.56, 139.36], ["M9", 93.56, 145.36],
    ["M9", 93.56, 219.76], ["M9", 93.56, 225.76], ["M9", 93.56, 231.76],
    ["M9", 136.76, 3.76], ["M9", 136.76, 9.76], ["M9", 136.76, 15.76],
    ["M9", 136.76, 90.16], ["M9", 136.76, 96.16], ["M9", 136.76, 102.16],
    ["M9", 136.76, 176.56], ["M9", 136.76, 182.56], ["M9", 136.76, 188.56],
    ["M9", 179.96, 46.96], ["M9", 179.96, 52.96], ["M9", 179.96, 58.96],
    ["M9", 179.96, 133.36], ["M9", 179.96, 139.36], ["M9", 179.96, 145.36],
    ["M9", 179.96, 219.76], ["M9", 179.96, 225.76], ["M9", 179.96, 231.76],
    ["M9", 223.16, 3.76], ["M9", 223.16, 9.76], ["M9", 223.16, 15.76],
    ["M9", 223.16, 90.16], ["M9", 223.16, 96.16], ["M9", 223.16, 102.16],
    ["M9", 223.16, 176.56], ["M9", 223.16, 182.56], ["M9", 223.16, 188.56],
    ["M9", 266.36, 46.96], ["M9", 266.36, 52.96], ["M9", 266.36, 58.96],
    ["M9", 266.36, 133.36], ["M9", 266.36, 139.36], ["M9", 266.36, 145.36],
    ["M9", 266.36, 219.76], ["M9", 266.36, 225.76], ["M9", 266.36, 231.76],
    ["M9", 309.56, 3.76], ["M9", 309.56, 9.76], ["M9", 309.56, 15.76],
    ["M9", 309.56, 90.16], ["M9", 309.56, 96.16], ["M9", 309.56, 102.16],
    ["M9", 309.56, 176.56], ["M9", 309.56, 182.56], ["M9", 309.56, 188.56],
    ["M9", 352.76, 46.96], ["M9", 352.76, 52.96], ["M9", 352.76, 58.96],
    ["M9", 352.76, 133.36], ["M9", 352.76, 139.36], ["M9", 352.76, 145.36],
    ["M9", 352.76, 219.76], ["M9", 352.76, 225.76], ["M9", 352.76, 231.76],
    ["M9", 395.96, 3.76], ["M9", 395.96, 9.76], ["M9", 395.96, 15.76],
    ["M9", 395.96, 90.16], ["M9", 395.96, 96.16], ["M9", 395.96, 102.16],
    ["M9", 395.96, 176.56], ["M9", 395.96, 182.56], ["M9", 395.96, 188.56],
]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "ssa_tile"
lef = "build/ssa_tile/views/ssa_tile.lef"
gds = "build/ssa_tile/final.gds"
lib = { slow = "build/ssa_tile/views/ssa_tile_ss.lib", typical = "build/ssa_tile/views/ssa_tile_tt.lib", fast = "build/ssa_tile/views/ssa_tile_ff.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# compute-domain reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and enters reset_sync on clk and u_bridge.u_sync_rst_h on hclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses reset_sync, and the tester holds rst_n steady through a shift"

# command, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_h"]
reason = "four-phase request, taken by u_bridge.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bank_pairs", "u_bridge.bank_dense", "u_bridge.bank_clear", "u_bridge.bank_drain", "u_bridge.bank_tiles"]
reason = "command bank, held from before the request rises until the answer returns, read under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.sack_h"]
reason = "status acknowledge, taken by u_bridge.u_sync_sack"

# answer and status, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack_c", "u_bridge.rdy_c", "u_bridge.sreq_c"]
reason = "answer flag, ready level and status request, taken by sync_2ff stages on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ok_c"]
reason = "answer outcome, set before ack rises and read under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.sbank_c"]
reason = "status bank, loaded only while the loop is idle and read under the synchronized status request"
