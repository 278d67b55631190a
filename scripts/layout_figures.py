#!/usr/bin/env python3
# Layout figures of both levels
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="Cell counts, utilization, SLVT share and register-file area of both levels.")
parser.add_argument("--layout", required=True, help="command that runs a layout script")
parser.add_argument("--out", required=True)
parser.add_argument("--stage", default="final", help="stage whose DEF is read, or 'latest' for each level's newest")
parser.add_argument("--def", dest="layouts", action="append", default=[], metavar="LEVEL=DEF",
                    help="a level's layout in place of its stage's")
parser.add_argument("--synth", dest="netlists", action="append", default=[], metavar="LEVEL=NETLIST",
                    help="a level's synthesized netlist in place of build/LEVEL/synth.v")
parser.add_argument("--used-spares", dest="eco_reports", action="append", default=[], metavar="LEVEL=REPORT",
                    help="a functional ECO's report of the spares it used on a level, which may then be in use")
parser.add_argument("--timeout", type=int, default=600, help="seconds a session")
args = parser.parse_args()

# limits and estimates
# The SLVT share is the specification's budget (section Budgets). The cell estimates are those behind the
# 'cells' ceilings of signoff/ssa_tile.limits.toml and signoff/wragby_ssa.limits.toml, and are reported
# beside the synthesized counts, not judged.
MAX_SLVT_PCT = 25.0
ESTIMATES = {"ssa_tile": 39000, "wragby_ssa": 28000}
TILES = 8
REGION_PREFIX = "u_ahb."
STAGES = ["final", "eco", "route", "groute", "clock", "place"]


def fail(message):
    print(f"layout-figures: {message}")
    print("layout-figures: FAIL")
    sys.exit(1)


def read_spares(path):
    spares = []
    for line in open(path):
        name, master, kind, x, y, tied, open_output, as_planned, used = line.rstrip("\n").split("\t")
        spares.append({"name": name, "master": master, "kind": kind, "x": float(x), "y": float(y),
                       "tied": tied == "1", "open": open_output == "1", "as_planned": as_planned == "1",
                       "used": used == "1"})
    return spares


def listed_spares(path):
    # name -> (master, purpose) of each spare that a functional ECO's report lists as used
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    listed = {}
    for line in open(path):
        if line.startswith("spare "):
            found = re.match(r"spare (\S+) (\S+) [0-9.]+ um: (.+)$", line.rstrip("\n"))
            if not found:
                fail(f"unreadable line in {path}: {line.strip()}")
            listed[found.group(1)] = (found.group(2), found.group(3))
    if not listed:
        fail(f"{path} lists no spare")
    return listed


def placed_spares(path):
    # name -> (master, x, y, orientation) of each spare in a DEF
    found = {}
    for match in re.finditer(r"^\s*- (spare_\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\S+)", open(path).read(), re.M):
        found[match.group(1)] = match.group(2, 3, 4, 5)
    return found


def spare_leakage_uw(masters):
    # mean VDD leakage over the states of each master at TT, from the kit's Liberty
    platform = os.environ.get("PLATFORM_DIR", "")
    total = 0.0
    for master, count in masters.items():
        flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[master.rsplit("_", 1)[1]]
        text = None
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not paths:
                continue
            opener = gzip.open if paths[-1].endswith(".gz") else open
            with opener(paths[-1], "rt") as library:
                content = library.read()
            start = content.find(f"cell ({master})")
            if start >= 0:
                end = content.find("\n  cell (", start + 1)
                text = content[start:end if end > 0 else len(content)]
                break
        if text is None:
            fail(f"no Liberty cell {master} at TT under {platform}")
        values = [float(value) for value, pin in re.findall(
            r"leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : [^;]*;\s*related_pg_pin : (\w+);", text)
            if pin == "VDD"]
        if not values:
            fail(f"no leakage of {master} in its Liberty")
        total += count * sum(values) / len(values) * 1e-6
    return total


# fail on a crash too
sys.excepthook = lambda kind, error, trace: (sys.__excepthook__(kind, error, trace), print("layout-figures: FAIL"))


os.makedirs(args.out, exist_ok=True)
problems = []
figures = {}
netlists = dict(item.split("=", 1) for item in args.netlists)
eco_reports = dict(item.split("=", 1) for item in args.eco_reports)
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
    synthesized = netlists.get(level, f"build/{level}/synth.v")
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

    # check the spares
    # Each group holds every planned kind, tied and open, and each spare stands where placement put it. On a
    # level that a functional ECO changed, a spare that its report lists is used instead, and it then counts
    # as logic that a free spare must reach.
    spares = read_spares(os.path.join(args.out, f"{level}.spares.tsv"))
    listed = listed_spares(eco_reports[level]) if level in eco_reports else {}
    logic, names = [], []
    for line in open(os.path.join(args.out, f"{level}.logic.tsv")):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{level}.logic.tsv: cannot read '{line.strip()}'")
        logic.append((float(fields[0]), float(fields[1])))
        names.append(fields[2])
    planned = {name[len("spare_planned_"):]: int(count) for name, count in values.items() if name.startswith("spare_planned_")}
    limit = values.get("spare_reach_limit_um", 0)
    groups = sorted({spare["name"].split("_")[1] for spare in spares})
    if not planned or limit <= 0:
        fail(f"{report} has no planned spare kinds or reach")
    if not spares:
        problems.append(f"{level} has no spare cells")
    for kind, count in planned.items():
        for group in groups:
            found = sum(1 for spare in spares if spare["kind"] == kind and spare["name"].split("_")[1] == group)
            if found != count:
                problems.append(f"{level} spare group {group} holds {found} of {count} {kind}")
    used = []
    for spare in spares:
        if spare["name"] in listed:
            master, purpose = listed[spare["name"]]
            if not spare["used"]:
                problems.append(f"{level} spare {spare['name']} is listed in {eco_reports[level]} but is not in use "
                                "with every input on a logic net and its output loaded")
            elif master != spare["master"]:
                problems.append(f"{level} spare {spare['name']} is {spare['master']}, and {eco_reports[level]} "
                                f"lists it as {master}")
            else:
                used.append({**spare, "purpose": purpose})
            if not spare["as_planned"]:
                problems.append(f"{level} spare {spare['name']} ({spare['master']}) has a master other than planned")
            continue
        if spare["used"] and level in eco_reports:
            problems.append(f"{level} spare {spare['name']} ({spare['master']}) is in use but not listed in "
                            f"{eco_reports[level]}")
            continue
        for flag, text in (("tied", "an input off its group's tie net"), ("open", "an output in use"),
                           ("as_planned", "a master other than planned")):
            if not spare[flag]:
                problems.append(f"{level} spare {spare['name']} ({spare['master']}) has {text}")
    unknown = sorted(set(listed) - {spare["name"] for spare in spares})
    if unknown:
        problems.append(f"{eco_reports[level]} lists {len(unknown)} spares that {level} lacks, such as {unknown[0]}")
    placement = f"build/{level}/place.def"
    if os.path.abspath(layout) != os.path.abspath(placement):
        if not os.path.isfile(placement):
            fail(f"{placement} is missing, so the spares' locations cannot be compared")
        before, after = placed_spares(placement), placed_spares(layout)
        moved = [name for name in sorted(set(before) | set(after)) if before.get(name) != after.get(name)]
        if moved:
            problems.append(f"{level}: {len(moved)} spares differ from placement, such as {moved[0]}: "
                            f"{before.get(moved[0])} against {after.get(moved[0])}")
    # The AHB-Lite slave's logic is measured apart too, since release 1.2's fix used the spares beside it.
    # Synthesis keeps module names on registers only, so the region is the box around the slave's registers
    # and holds every logic cell inside it.
    anchors = [place for place, name in zip(logic, names) if name.startswith(REGION_PREFIX)]
    region = []
    if anchors:
        low_x, high_x = min(x for x, y in anchors), max(x for x, y in anchors)
        low_y, high_y = min(y for x, y in anchors), max(y for x, y in anchors)
        region = [(x, y) for x, y in logic if low_x <= x <= high_x and low_y <= y <= high_y]
    logic += [(spare["x"], spare["y"]) for spare in used]
    reach = {}
    region_reach = {}
    for kind in planned:
        sites = [(spare["x"], spare["y"]) for spare in spares
                 if spare["kind"] == kind and spare["tied"] and spare["open"] and not spare["used"]]
        if not sites or not logic:
            reach[kind] = float("inf")
            continue
        reach[kind] = max(min(abs(x - site_x) + abs(y - site_y) for site_x, site_y in sites) for x, y in logic)
        if region:
            region_reach[kind] = max(min(abs(x - site_x) + abs(y - site_y) for site_x, site_y in sites) for x, y in region)
    # judge the reach
    # The reach limit holds for the spares as placed. After a functional ECO has used some, the reach of the
    # free ones is reported against the limit, since a later fix near the used ones takes its gates from
    # farther away, and it fails nothing.
    beyond = [f"{kind} {distance:.1f} um" for kind, distance in reach.items() if distance > limit]
    if beyond and level in eco_reports:
        print(f"layout-figures: note: after the functional ECO, {level} has logic cells beyond the {limit:.0f} um "
              "reach of a free spare: " + ", ".join(beyond))
    elif beyond:
        problems.append(f"{level} has logic cells beyond the {limit:.0f} um reach of a spare: " + ", ".join(beyond))
    masters = {}
    for spare in spares:
        masters[spare["master"]] = masters.get(spare["master"], 0) + 1
    values.update(spare_groups=len(groups), spare_reach=reach, spares_used=used, region_reach=region_reach,
                  region_cells=len(region),
                  spare_leakage_uw=spare_leakage_uw(masters) if masters else 0.0,
                  spare_slvt=sum(1 for spare in spares if spare["master"].endswith("_SL")))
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
    spares = values["spare_cells"]
    worst = max(values["spare_reach"].items(), key=lambda item: item[1]) if values["spare_reach"] else ("none", 0.0)
    logic_area = values["cell_area_um2"] - values["spare_area_um2"]
    rows += [
        ("spare cells", f"{spares:9.0f}     ({values['spare_groups']} groups, {100 * spares / values['cells']:.2f} % of the cells, "
                        f"{values['spare_area_um2']:.1f} um2)"),
        ("spare reach", f"{worst[1]:9.1f} um  (worst kind {worst[0]}; limit {values['spare_reach_limit_um']:.0f} um)"),
        ("spare leakage at TT", f"{values['spare_leakage_uw']:9.3f} uW  (mean over the Liberty states)"),
        ("without spares", f"{values['cells'] - spares:9.0f} cells, {logic_area:.1f} um2, utilization "
                           f"{values['utilization_pct'] - 100 * values['spare_area_um2'] / values['core_area_um2']:.2f} %, "
                           f"SLVT share {100 * (values['slvt_cells'] - values['spare_slvt']) / (values['cells'] - spares):.2f} %"),
    ]
    print(f"layout-figures: {level} ({values['layout']})")
    for label, text in rows:
        print(f"    {label:26}{text}")
    print("    spare reach by kind      " + ", ".join(f"{kind} {distance:.1f}" for kind, distance in values["spare_reach"].items()))
    if values["region_reach"]:
        print(f"    reach at the AHB-Lite slave ({values['region_cells']} cells) "
              + ", ".join(f"{kind} {distance:.1f}" for kind, distance in values["region_reach"].items()))
    if level in eco_reports:
        used = values["spares_used"]
        print(f"    {'spares used':26}{len(used):9d}     (reach above is from the free spares; "
              f"each used one counts as logic)")
        for spare in sorted(used, key=lambda spare: spare["name"]):
            print(f"        {spare['name']:24} {spare['master']:22} {spare['purpose']}")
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
