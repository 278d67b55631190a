#!/usr/bin/env python3
# Flat timing across the hierarchy
import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Time the top with its tiles flat, at SS and FF, in both modes.")
parser.add_argument("--timer", required=True, help="command that runs a timing script")
parser.add_argument("--out", required=True)
parser.add_argument("--data", choices=["signoff", "flow"], default="signoff",
                    help="signoff: the sign-off runs' netlists and parasitics; flow: each level's latest stage in build/")
parser.add_argument("--tile-signoff", default="build/signoff/ssa_tile")
parser.add_argument("--top-signoff", default="build/signoff/wragby_ssa")
parser.add_argument("--used-spares", metavar="REPORT",
                    help="a functional ECO's report, whose used spares must drive nets in the top's netlist")
parser.add_argument("--timeout", type=int, default=900, help="seconds a session")
args = parser.parse_args()

# limits
# The specification's budgets (section Budgets) allow at most 650 ps of insertion from the block clock pin to
# any flop, and at most 120 ps of skew block-wide and 60 ps within a tile. Every slack must be zero or more.
MAX_LATENCY_PS = 650.0
MAX_BLOCK_SKEW_PS = 120.0
MAX_TILE_SKEW_PS = 60.0
# The L2 slice and the router balance their clocks to the mean arrival at the top's own flip-flops, which
# release 1.2 had at 338.6 ps at SS and 205.7 ps at FF (run 017). A new layout keeps it within 10 ps.
RELEASE_12_MEAN_PS = {"SS": 338.6, "FF": 205.7}
MAX_MEAN_SHIFT_PS = 10.0
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
STAGES = ["final", "eco", "route", "groute", "clock", "place"]
TREE_STAGES = {"final", "eco", "route", "groute", "clock"}
ROUTED_STAGES = {"final", "eco", "route"}


def fail(message):
    print(f"flat-timing: {message}")
    print("flat-timing: FAIL")
    sys.exit(1)


# fail on a crash too
sys.excepthook = lambda kind, error, trace: (sys.__excepthook__(kind, error, trace), print("flat-timing: FAIL"))


def run(script, environment, log):
    with open(log, "w") as out:
        try:
            status = subprocess.run([*args.timer.split(), script], env={**os.environ, **environment},
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{script} ran over {args.timeout} s, see {log}")
        except OSError as error:
            fail(f"the timer did not start: {error}")
    if status != 0:
        for line in open(log, errors="replace").read().splitlines()[-8:]:
            print(f"    {line}")
        fail(f"{script} ended with status {status}, see {log}")


os.makedirs(args.out, exist_ok=True)
problems = []

# find the routed inputs
routed = {
    "tile_netlist": os.path.join(args.tile_signoff, "layout", "final.v"),
    "top_netlist": os.path.join(args.top_signoff, "layout", "final.v"),
}
for corner in CORNERS:
    routed[f"tile_spef_{corner}"] = os.path.join(args.tile_signoff, "parasitics", f"{corner}.spef")
    routed[f"top_spef_{corner}"] = os.path.join(args.top_signoff, "parasitics", f"{corner}.spef")
missing = [path for path in routed.values() if not os.path.isfile(path)]

if args.data == "signoff":
    if missing:
        print("flat-timing: the routed inputs are missing:")
        for path in missing:
            print(f"    {path}")
        fail("no sign-off run of a routed layout to time; 'make flat-timing FLAT_DATA=flow' times each level's "
             "latest stage in build/")
    tile_netlist, top_netlist = routed["tile_netlist"], routed["top_netlist"]
    spef = {corner: (routed[f"tile_spef_{corner}"], routed[f"top_spef_{corner}"]) for corner in CORNERS}
    tree_built = True
    print(f"flat-timing: routed data from {args.tile_signoff} and {args.top_signoff}")
else:
    # extract or estimate the parasitics of each level's latest stage
    latest = {}
    for level in ("ssa_tile", "wragby_ssa"):
        found = [stage for stage in STAGES
                 if os.path.isfile(f"build/{level}/{stage}.odb") and os.path.isfile(f"build/{level}/{stage}.v")]
        if not found:
            fail(f"build/{level} holds no stage with both a database and a netlist")
        latest[level] = found[0]
        routed_stage = found[0] in ROUTED_STAGES
        print(f"flat-timing: flow data, {level} from its {found[0]} stage, parasitics "
              + ("extracted from the routes" if routed_stage else "estimated from the placement"))
        spef_path = os.path.join(args.out, f"{level}.spef")
        run("scripts/stage_spef.tcl", {"FLOW_BLOCK": level, "BUILD_DIR": f"build/{level}",
                                       "CHECK_DB": f"build/{level}/{found[0]}.odb", "CHECK_SPEF": spef_path,
                                       "CHECK_EXTRACT": str(int(routed_stage))},
            os.path.join(args.out, f"{level}.parasitics.log"))
    tile_netlist = f"build/ssa_tile/{latest['ssa_tile']}.v"
    top_netlist = f"build/wragby_ssa/{latest['wragby_ssa']}.v"
    spef = {corner: (os.path.join(args.out, "ssa_tile.spef"), os.path.join(args.out, "wragby_ssa.spef"))
            for corner in CORNERS}
    tree_built = all(stage in TREE_STAGES for stage in latest.values())
    if not tree_built:
        untreed = [level for level, stage in latest.items() if stage not in TREE_STAGES]
        print(f"flat-timing: {', '.join(untreed)} has no clock tree, so clocks are ideal and latency is not measured")
        problems.append(f"clock latency and skew not measured: no clock tree in {', '.join(untreed)}")
    if missing:
        problems.append(f"the sign-off runs' routed inputs are missing ({len(missing)} files, such as {missing[0]}), "
                        "so these figures are the flow's own")

# check that the top's netlist is the ECO's
# A sign-off folder of release 1.1 would time without complaint, so every spare that the ECO used must drive a
# net in the netlist that is timed.
if args.used_spares:
    if not os.path.isfile(args.used_spares):
        fail(f"{args.used_spares} is missing")
    listed = re.findall(r"^spare (\S+) (\S+) ", open(args.used_spares).read(), re.M)
    if not listed:
        fail(f"{args.used_spares} lists no spare")
    text = open(top_netlist).read()
    for name, master in listed:
        found = re.search(rf"^\s*{re.escape(master)}\s+{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S)
        if not found:
            fail(f"{top_netlist} has no {master} {name}, which {args.used_spares} lists")
        outputs = re.findall(r"\.(?:Y|QN)\s*\(\s*([^)\s]*)\s*\)", found.group(1))
        if not outputs or not all(outputs):
            fail(f"{name} drives no net in {top_netlist}, so it is not the layout that {args.used_spares} reports")
    print(f"flat-timing: the {len(listed)} spares of {args.used_spares} drive nets in {top_netlist}")

# check the hierarchy divider of each parasitics file
# The timer takes '/' as the divider of the linked netlists, so a file with another would be misread.
for corner in CORNERS:
    for path in spef[corner]:
        header = open(path, errors="replace").read(4096)
        found = [line.split()[1] for line in header.splitlines()
                 if line.startswith("*DIVIDER") and len(line.split()) > 1]
        if found != ["/"]:
            fail(f"{path} gives the divider {found[0] if found else 'nowhere'}, where '/' is needed")

# time each corner and mode
figures = {}
means = {}
for corner in CORNERS:
    for mode in MODES:
        report = os.path.join(args.out, f"{mode}_{corner}.txt")
        print(f"flat-timing: timing {mode} at {corner}")
        started = time.time()
        session = {
            "CHECK_CORNER": corner, "CHECK_MODE": mode, "CHECK_TREE": str(int(tree_built)),
            "CHECK_TILE_NETLIST": tile_netlist, "CHECK_TOP_NETLIST": top_netlist,
            "CHECK_TILE_SPEF": spef[corner][0], "CHECK_TOP_SPEF": spef[corner][1],
        }
        # choose the top's own reference register in a session of its own, since a budget with a reference pin
        # can't be set again once the constraints are read
        reference = ""
        if tree_built:
            reference_report = os.path.join(args.out, f"{mode}_{corner}.reference.txt")
            run("scripts/flat_timing.tcl", {**session, "CHECK_STEP": "reference", "CHECK_REPORT": reference_report},
                os.path.join(args.out, f"{mode}_{corner}.reference.log"))
            if not os.path.isfile(reference_report):
                fail(f"{reference_report} was not written")
            chosen = dict(line.split(None, 1) for line in open(reference_report).read().splitlines() if line.strip())
            for name in ("reference_clk", "reference_arrival_ps", "reference_mean_ps", "reference_flops"):
                if name not in chosen:
                    fail(f"{reference_report} has no {name}")
            reference = chosen["reference_clk"].strip()
            means[(mode, corner)] = float(chosen["reference_mean_ps"])
            print(f"flat-timing: {mode} at {corner}, clk budgets count from {reference} "
                  f"({float(chosen['reference_arrival_ps']):.1f} ps; mean of the top's "
                  f"{int(chosen['reference_flops'])} flip-flops {float(chosen['reference_mean_ps']):.1f} ps)")
        run("scripts/flat_timing.tcl", {**session, "CHECK_STEP": "time", "CHECK_REPORT": report,
                                        "CHECK_REFERENCE_CLK": reference},
            os.path.join(args.out, f"{mode}_{corner}.log"))
        if not os.path.isfile(report):
            fail(f"{report} was not written")
        values = {}
        for line in open(report):
            name, value = line.split()
            number = float(value)
            # The report gives tenths of a ps, so a slack just below zero reads -0.0, which compares equal to
            # zero: keep its sign.
            if number == 0 and value.startswith("-"):
                number = -0.01
            values[name] = number
        for name in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
            if name not in values:
                fail(f"{report} has no {name}")
        figures[(mode, corner)] = values
        print(f"flat-timing: {mode} at {corner} timed in {time.time() - started:.0f} s")

# print the slack table
print("flat-timing: slack (ps)")
print(f"    {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
for (mode, corner), values in figures.items():
    print(f"    {mode:6} {corner:6} {values['setup_wns_ps']:10.1f} {values['setup_tns_ps']:12.1f} "
          f"{values['hold_wns_ps']:10.1f} {values['hold_tns_ps']:12.1f}")
    for side in ("setup", "hold"):
        if values[f"{side}_wns_ps"] < 0:
            problems.append(f"{side} WNS {values[f'{side}_wns_ps']:.1f} ps in {mode} at {corner}")

# judge clock latency and skew
if tree_built:
    print("flat-timing: clock latency at flops and skew (ps, func mode)")
    for corner in CORNERS:
        values = figures[("func", corner)]
        groups = sorted({name.split("_ps_", 1)[1] for name in values if name.startswith("skew_ps_")})
        for group in groups:
            low, high = values[f"latency_min_ps_{group}"], values[f"latency_max_ps_{group}"]
            skew = values[f"skew_ps_{group}"]
            limit = MAX_TILE_SKEW_PS if group.startswith("u_tile_") else MAX_BLOCK_SKEW_PS
            print(f"    {corner} {group:10} latency {low:7.1f} to {high:7.1f}, skew {skew:6.1f} (limit {limit:.0f})")
            if skew > limit:
                problems.append(f"skew {skew:.1f} ps over {limit:.0f} in {group} at {corner}")
            if high > MAX_LATENCY_PS:
                problems.append(f"latency {high:.1f} ps over {MAX_LATENCY_PS:.0f} in {group} at {corner}")
        if not any(group.startswith("u_tile_") for group in groups):
            problems.append(f"no tile latency measured at {corner}")

# judge the stream ports and the port registers' mean arrival
if tree_built:
    print("flat-timing: stream ports and the top's mean clock arrival (func mode)")
    for corner in CORNERS:
        values = figures[("func", corner)]
        for name in ("stream_inputs", "stream_outputs"):
            for side in ("setup", "hold"):
                if f"{name}_{side}_ps" not in values:
                    fail(f"func {corner}: no {name}_{side}_ps")
        mean = means[("func", corner)]
        shift = mean - RELEASE_12_MEAN_PS[corner]
        print(f"    {corner} inputs setup {values['stream_inputs_setup_ps']:.1f}, hold {values['stream_inputs_hold_ps']:.1f}; "
              f"outputs setup {values['stream_outputs_setup_ps']:.1f}, hold {values['stream_outputs_hold_ps']:.1f}; "
              f"mean arrival {mean:.1f} ps, {shift:+.1f} from release 1.2's {RELEASE_12_MEAN_PS[corner]:.1f}")
        if abs(shift) > MAX_MEAN_SHIFT_PS:
            problems.append(f"mean clock arrival {mean:.1f} ps at {corner}, {shift:+.1f} ps from release 1.2's")

# judge the window read ports
values = figures[("func", "SS")]
tiles = sorted(name for name in values if name.startswith("window_read_slack_ps_"))
if "window_read_slack_ps" not in values or len(tiles) != 8:
    problems.append("window read slack not measured in every tile")
else:
    worst = values["window_read_slack_ps"]
    print(f"flat-timing: window read ports at SS, worst slack {worst:.1f} ps over eight tiles "
          f"({min(values[name] for name in tiles):.1f} to {max(values[name] for name in tiles):.1f})")
    if worst < 0:
        problems.append(f"window read slack {worst:.1f} ps")

for problem in problems:
    print(f"flat-timing: {problem}")
print(f"flat-timing: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
