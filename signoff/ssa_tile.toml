include = "signoff/ssa_tile.limits.toml"
design = "designs/ssa_tile.json"

[files]
synth = "build/ssa_tile/synth.v"
def = "build/ssa_tile/final.def"
gds = "build/ssa_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssa_tile.shift.sdc"]

# distribution interface, functional
# Budgets from the top's distribution and gather paths, derived in the specification (section "Port
# budgets") and set in constraints/ssa_tile.func.sdc.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "weight_pe*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "window_data*"
modes = ["func"]
input_ns = [0.0, 0.360]

# tester interface, shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# test control
# The tile has no reset synchronizer or clock gate that test mode bypasses, so test_mode reaches no logic. The
# port stays so that the tile's scan controls match the top's on every tile edge.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no logic that test mode changes; the port only completes the scan controls at the tile edge"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# own checks, each seen to fail on a damaged copy
# A trial folder is made by a make call of its own, because make signoff runs under -j2, and one call would
# start the check before the folder it reads is made.
# signoff's copy of the project holds none of build/signoff, so the hand-off fault reads the tile's final
# database extracted by the flow (make trial-signoff-ssa_tile) in place of the tile's sign-off run.
[[fault]]
name = "reset_result_strobe"
patch = "tests/faults/reset_result_strobe.patch"
command = "make reset-sim"
says = "reset: drain_result_valid is unknown"

[[fault]]
name = "handoff_ff_net"
build = "make trial-signoff-ssa_tile THREADS=4 && python3 tests/faults/drop_net.py"
command = "make trial-signoff-ssa_tile THREADS=4 && make handoff THREADS=4 HANDOFF_LEVELS=ssa_tile HANDOFF_SIGNOFF=build/trial_signoff HANDOFF_DIR=build/trial_handoff"
says = "FF: 1 loaded nets without parasitics in ssa_tile_ff.spef"
needs = ["build/ssa_tile/final.odb", "build/ssa_tile/final.v", "build/ssa_tile/final.gds"]

# release 1.3 clock
# The 1.5 GHz speed grade is timed at 666 ps; the limits allow up to 714 ps, which the 1.4 GHz part of release
# 1.2 used.
[[goal]]
figure = "period_ns"
max = 0.666
