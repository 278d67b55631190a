#!/usr/bin/env python3
# Layout figures of both levels
import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="Cell counts, utilization, SLVT share and register-file area of both levels.")
parser.add_argument("--layout", required=True, help="command that runs a layout script")
parser.add_argument("--out", required=True)
parser.add_argument("--stage", default="final", help="stage whose DEF is read, or 'latest' for each level's newest")
parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=DEF",
                    help="a level's layout in place of its stage's")
parser.add_argument("--timeout", type=int, default=600, help="seconds a session")
args = parser.parse_args()

# limits and estimates
# The SLVT share is the specification's budget (section Budgets). The cell estimates are those behind the
# 'cells' ceilings of signoff/ssa_tile.limits.toml and signoff/wragby_ssa.limits.toml, and are reported
# beside the synthesized counts, not judged.
MAX_SLVT_PCT = 25.0
ESTIMATES = {"ssa_tile": 39000, "wragby_ssa": 28000}
TILES = 8
STAGES = ["final", "eco", "route", "groute", "clock", "place"]


def fail(message):
    print(f"layout-figures: {message}")
    print("layout-figures: FAIL")
    sys.exit(1)


# fail on a crash too
sys.excepthook = lambda kind, error, trace: (sys.__excepthook__(kind, error, trace), print("layout-figures: FAIL"))


os.makedirs(args.out, exist_ok=True)
problems = []
figures = {}
for level in ("ssa_tile", "wragby_ssa"):
    # find the layout
    if args.stage == "latest":
        found = [stage for stage in STAGES if os.path.isfile(f"build/{level}/{stage}.def")]
        if not found:
            fail(f"build/{level} holds no layout")
        stage = found[0]
    else:
        stage = args.stage
    layout = dict(item.split("=", 1) for item in args.layouts).get(level, f"build/{level}/{stage}.def")
    synthesized = f"build/{level}/synth.v"
    for path in (layout, synthesized):
        if not os.path.isfile(path):
            fail(f"{path} is missing" + (" (the level has no final layout yet; 'make layout-figures LAYOUT_STAGE=latest' "
                                         "reads each level's newest stage)" if path == layout else ""))
    if stage != "final":
        problems.append(f"{level} is measured at its {stage} stage, not on its final layout")

    # measure it
    report = os.path.join(args.out, f"{level}.txt")
    log = os.path.join(args.out, f"{level}.log")
    print(f"layout-figures: {level} from {layout}")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as out:
        try:
            status = subprocess.run([*args.layout.split(), "scripts/layout_figures.tcl"],
                                    env={**os.environ, "FLOW_BLOCK": level, "BUILD_DIR": f"build/{level}",
                                         "CHECK_DEF": layout, "CHECK_SYNTH": synthesized, "CHECK_REPORT": report},
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the layout script ran over {args.timeout} s on {level}, see {log}")
        except OSError as error:
            fail(f"the layout tool did not start: {error}")
    if status != 0 or not os.path.isfile(report):
        for line in open(log, errors="replace").read().splitlines()[-8:]:
            print(f"    {line}")
        fail(f"the layout script failed on {level} with status {status}, see {log}")
    values = {}
    for line in open(report):
        name, value = line.split()
        values[name] = float(value)
    for name in ("cells", "slvt_cells", "cell_area_um2", "utilization_pct", "synthesized_cells"):
        if name not in values:
            fail(f"{report} has no {name}")
    if values["cells"] == 0 or values["synthesized_cells"] == 0:
        fail(f"{level} has no cells in {layout} or {synthesized}")
    values["layout"] = layout
    figures[level] = values

# print each level
for level, values in figures.items():
    slvt = 100 * values["slvt_cells"] / values["cells"]
    estimate = ESTIMATES[level]
    rows = [
        ("cells", f"{values['cells']:9.0f}     ({values['taps']:.0f} taps, {values['fill']:.0f} fill and decap, "
                  f"{values['macros']:.0f} macros left out)"),
        ("cell area", f"{values['cell_area_um2']:9.1f} um2 of a {values['core_area_um2']:.1f} um2 core"),
        ("utilization", f"{values['utilization_pct']:9.2f} %   (cells, taps and macros over the core)"),
        ("SLVT share", f"{slvt:9.2f} %   (limit {MAX_SLVT_PCT:.0f})"),
        ("synthesized cells", f"{values['synthesized_cells']:9.0f}     "
                              f"({100 * values['synthesized_cells'] / estimate:.1f} % of the {estimate:,} estimate; "
                              f"the layout has {100 * values['cells'] / values['synthesized_cells']:.1f} % of them)"),
    ]
    for name in sorted(key for key in values if key.endswith("_register_file_area_um2")):
        rows.append((f"{name.split('_register')[0]} register file",
                     f"{100 * values[name] / values['cell_area_um2']:9.2f} %   of the cell area ({values[name]:.1f} um2)"))
    print(f"layout-figures: {level} ({values['layout']})")
    for label, text in rows:
        print(f"    {label:26}{text}")
    if slvt > MAX_SLVT_PCT:
        problems.append(f"SLVT share of {level} is {slvt:.2f} %, over {MAX_SLVT_PCT:.0f}")

# count the whole block, the top's own cells and eight tiles
tile, top = figures["ssa_tile"], figures["wragby_ssa"]
cells = top["cells"] + TILES * tile["cells"]
slvt = 100 * (top["slvt_cells"] + TILES * tile["slvt_cells"]) / cells
print(f"layout-figures: whole block, the top's own cells and {TILES} tiles: {cells:.0f} cells, SLVT share {slvt:.2f} %")
if slvt > MAX_SLVT_PCT:
    problems.append(f"SLVT share of the whole block is {slvt:.2f} %, over {MAX_SLVT_PCT:.0f}")

for problem in problems:
    print(f"layout-figures: {problem}")
print(f"layout-figures: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
