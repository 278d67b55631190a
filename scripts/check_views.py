#!/usr/bin/env python3
# Hand-off view check
import argparse
import math
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Read every hand-off view back and compare the top's timing view with flat timing.")
parser.add_argument("--views", required=True, help="the hand-off folder, one subfolder a level")
parser.add_argument("--levels", default="ssa_tile wragby_ssa")
parser.add_argument("--reader", required=True, help="command that runs a Tcl script in OpenROAD")
parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the stand-alone timer")
parser.add_argument("--out", required=True)
parser.add_argument("--compare", default="wragby_ssa", help="levels whose timing view is compared with flat timing")
parser.add_argument("--timeout", type=int, default=1800, help="seconds a session")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
# hardened blocks inside each level
BLOCKS = {"ssa_tile": [], "wragby_ssa": ["ssa_tile"]}
# the level's top routing layer, to which its abstract must be closed, and its supply pin layer
LAYERS = {"ssa_tile": ("M5", "M5"), "wragby_ssa": ("M9", "M9")}
# cells with no timing view that a layout may hold
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL)$")

# agreement of the timing view with flat timing
# The view is written from the same netlist and parasitics at the same corner. What still parts the two is
# the view's form: each input pin is one lumped load where flat timing drives the port's wire as a network,
# table points lie around the port's slew and load, and a hold arc pairs the latest capture clock with the
# earliest data path over all of a port's flops. At SS, 10 ps is 1.4% of the 695 ps period and below the
# 25 ps setup uncertainty, and a driver counted into the arcs (25 ps at SS) or a view of another corner lies
# well outside it. At FF only hold is compared, since setup there has over 100 ps to spare. Its bound is the
# SS bound scaled by the fast corner's delays (clock insertion 185.6 ps against 298.2 ps at SS) and lies below
# the 10 ps hold uncertainty, where an FF view written with the slow corner loaded, whose clock-to-output is
# the slow one, lies far outside it.
BOUNDS_PS = {"SS": {"setup": 10.0, "hold": 10.0}, "FF": {"hold": 6.0}}
REASONS = {"SS": "1.4% of the 695 ps period, below the 25 ps setup uncertainty",
           "FF": "the SS bound scaled by the fast corner's delays, below the 10 ps hold uncertainty"}


def fail(message):
    print(f"check-views: {message}")
    print("check-views: FAIL")
    sys.exit(1)


# fail on a crash too
sys.excepthook = lambda kind, error, trace: (sys.__excepthook__(kind, error, trace), print("check-views: FAIL"))

problems = []


def problem(level, message):
    problems.append(f"{level}: {message}")


# report lines of each step of check_views.tcl
KEYS = {"views": {"lef_size", "lef_pin", "lef_obstructions", "lib_pin", "port", "no_timing_view", "instances",
                  "annotation", "unannotated", "clocks"},
        "flat": {"clocks", "port_slack", "reference"},
        "model": {"clocks", "port_slack"}}


def session(name, environment, command=None):
    """Run check_views.tcl once; returns the report's lines and the log's text."""
    log = os.path.join(args.out, f"{name}.log")
    report = os.path.join(args.out, f"{name}.txt")
    if os.path.exists(report):
        os.remove(report)
    started = time.time()
    with open(log, "w") as out:
        try:
            status = subprocess.run([*(command or args.reader).split(), "scripts/check_views.tcl"],
                                    env={**os.environ, **environment, "CHECK_REPORT": report, "CHECK_VIEWS": args.views},
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name} ran over {args.timeout} s, see {log}")
        except OSError as error:
            fail(f"the reader did not start: {error}")
    text = open(log, errors="replace").read()
    if status != 0 or not os.path.isfile(report):
        for line in text.splitlines()[-8:]:
            print(f"    {line}")
        fail(f"{name} ended with status {status}, see {log}")
    lines = [line.split() for line in open(report) if line.strip()]
    for line in lines:
        if line[0] not in KEYS[environment["CHECK_STEP"]]:
            fail(f"{report} has a line that could not be parsed: {' '.join(line)[:120]}")
    print(f"check-views: {name} read in {time.time() - started:.0f} s")
    return lines, text


def warnings_between(text, start, end):
    """Warnings and errors that the reader printed between two marks of the log."""
    begin = text.find(f"check: {start}")
    finish = text.find(f"check: {end}")
    if begin < 0 or finish < begin:
        return [f"the marks '{start}' and '{end}' are missing from the log"]
    return [line for line in text[begin:finish].splitlines() if re.search(r"warning|error", line, re.I)]


def number(text):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"'{text}' is no number")
    return math.inf if abs(value) > 1e20 else value


def verilog_ports(path, module):
    """{port: (direction, width)} of a module, in declaration order."""
    text = open(path, errors="replace").read()
    found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path} has no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                  found.group(1), re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            ports[name] = (direction, None if msb == "" else (int(msb), int(lsb)))
    if not ports:
        raise ValueError(f"{path} declares no ports of {module}")
    return ports


def bits(ports):
    """{bit name: direction} of declared ports."""
    found = {}
    for name, (direction, width) in ports.items():
        if width is None:
            found[name] = direction
        else:
            step = 1 if width[0] >= width[1] else -1
            for index in range(width[1], width[0] + step, step):
                found[f"{name}[{index}]"] = direction
    return found


def check_files(level):
    folder = os.path.join(args.views, level)
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner.lower()}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    if missing:
        fail(f"{level}: missing or empty in {folder}: {', '.join(missing)}")
    print(f"check-views: {level}: {len(names)} views present")


def check_gds(level, size):
    """The layout's top cell is the level, and its extent lies within the abstract's outline."""
    path = os.path.join(args.views, level, f"{level}.gds")
    script = ("import sys, klayout.db as db\n"
              "layout = db.Layout(); layout.read(sys.argv[1])\n"
              "tops = [cell.name for cell in layout.top_cells()]\n"
              "box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None\n"
              "print('tops', *tops)\n"
              "print('box', box.left, box.bottom, box.right, box.top) if box else None\n")
    try:
        result = subprocess.run([os.environ.get("PYTHON_EXE", "python3"), "-c", script, path], capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{level}: reading {path} ran over {args.timeout} s")
    lines = dict((line.split()[0], line.split()[1:]) for line in result.stdout.splitlines() if line.strip())
    if result.returncode != 0 or "tops" not in lines:
        print(result.stderr[-2000:])
        fail(f"{level}: the GDS could not be read")
    if lines["tops"] != [level]:
        problem(level, f"the GDS has the top cells {lines['tops']}, not {level}")
        return
    left, bottom, right, top = (float(value) for value in lines["box"])
    width, height = size
    if left < -0.001 or bottom < -0.001 or right > width + 0.001 or top > height + 0.001:
        problem(level, f"the GDS reaches ({left}, {bottom}) to ({right}, {top}), outside the outline {width} x {height}")
    print(f"check-views: {level}: GDS top cell {level}, {right - left:.3f} x {top - bottom:.3f} um")


def check_views(level):
    """Each corner's session: abstract, timing view, netlist, parasitics, and at SS the constraints."""
    ports = bits(verilog_ports(os.path.join(args.views, level, f"{level}.v"), level))
    size = None
    for corner in CORNERS:
        for mode in (MODES if corner == "SS" else [None]):
            name = f"{level}_{corner}" + (f"_{mode}" if mode else "")
            environment = {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_STEP": "views",
                           "CHECK_BLOCKS": " ".join(BLOCKS[level])}
            if mode:
                environment["CHECK_MODE"] = mode
            lines, log = session(name, environment)
            items = {}
            for line in lines:
                items.setdefault(line[0], []).append(line[1:])
            for key in ("lef_size", "lef_obstructions", "lib_pin", "port", "instances", "annotation"):
                if key not in items:
                    fail(f"{name}: the report has no {key} line")

            # the netlist links with no other complaint
            for line in warnings_between(log, f"linking {level}", f"linked {level}"):
                if "ORD-2011" in line and PHYSICAL.search(line.split("LEF master ")[-1].split()[0]):
                    continue
                problem(level, f"{corner}: linking: {line.strip()}")
            for master, count in items.get("no_timing_view", []):
                if not PHYSICAL.match(master):
                    problem(level, f"{corner}: {count} instances of {master} have no timing view")

            # the ports agree in netlist, abstract and timing view
            netlist = {name: direction for name, direction in items["port"]}
            if netlist.keys() != ports.keys():
                problem(level, f"{corner}: the linked design's ports differ from the netlist's declarations")
            lef = {pin[0]: pin[1:] for pin in items.get("lef_pin", [])}
            signal = {pin: values for pin, values in lef.items() if values[1] == "SIGNAL"}
            for port, direction in ports.items():
                if port not in signal:
                    problem(level, f"the abstract has no pin {port}")
                elif signal[port][0].lower() != direction:
                    problem(level, f"the abstract's pin {port} is {signal[port][0]}, the netlist's {direction}")
            for pin in signal:
                if pin not in ports:
                    problem(level, f"the abstract has a pin {pin} that the netlist lacks")
            liberty = {pin: direction for pin, direction in items["lib_pin"]}
            for port, direction in ports.items():
                if liberty.get(port) != direction:
                    problem(level, f"{corner}: the timing view's pin {port} is {liberty.get(port, 'missing')}, "
                                   f"the netlist's {direction}")
            top_layer, supply_layer = LAYERS[level]
            for net, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
                if net not in lef or lef[net][1] != kind or supply_layer not in lef[net][2:]:
                    problem(level, f"the abstract has no {kind} pin {net} on {supply_layer}")
            closed = items["lef_obstructions"][0]
            wanted = [f"M{index}" for index in range(1, int(top_layer[1:]) + 1)]
            if [layer for layer in wanted if layer not in closed]:
                problem(level, f"the abstract leaves {', '.join(layer for layer in wanted if layer not in closed)} open")
            size = tuple(float(value) for value in items["lef_size"][0])

            # every driver has parasitics
            annotation = " ".join(" ".join(line) for line in items["annotation"])
            counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", annotation)
            if len(counts) != 2:
                fail(f"{name}: the parasitic annotation report could not be read")
            if int(counts[1][0]):
                problem(level, f"{corner}: {counts[1][0]} partially unannotated drivers in {level}_{corner.lower()}.spef")
            listed = items.get("unannotated", [])
            if len(listed) != int(counts[0][0]):
                fail(f"{name}: {counts[0][0]} unannotated drivers counted and {len(listed)} listed")
            loaded = [pin for pin, loads in listed if int(loads) > 0]
            if loaded:
                problem(level, f"{corner}: {len(loaded)} loaded nets without parasitics in "
                               f"{level}_{corner.lower()}.spef, such as the net of {loaded[0]}")

            # the constraints match every name
            if mode:
                sdc = os.path.join(args.views, level, f"{level}.{mode}.sdc")
                for line in warnings_between(log, f"reading {sdc}", f"read {sdc}"):
                    problem(level, f"{mode}: {line.strip()}")
                if not items.get("clocks") or int(items["clocks"][0][0]) == 0:
                    problem(level, f"{mode}: the constraints create no clock")
            print(f"check-views: {level}: {corner}" + (f" {mode}" if mode else "") + f": {items['instances'][0][0]} "
                  f"instances linked, {len(ports)} ports, {len(loaded)} loaded "
                  f"nets and {len(listed) - len(loaded)} drivers without load unannotated")
    return size


def port_group(name):
    return re.split(r"[_\[]", name, maxsplit=1)[0]


def wrapper(level, folder):
    """A module that holds the level's timing view with every port brought out."""
    declared = verilog_ports(os.path.join(args.views, level, f"{level}.v"), level)
    lines = [f"module {level}_wrapper ({', '.join(declared)});"]
    for name, (direction, width) in declared.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {level} u_{level} ({', '.join(f'.{name}({name})' for name in declared)});")
    lines.append("endmodule")
    path = os.path.join(folder, f"{level}_wrapper.v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def wrapper_constraints(level, references, folder, corner):
    """The functional constraints for the wrapper: budgets counted from the clock port, internal names left out.

    Each budget that counts from a reference pin is moved by that pin's clock arrival in flat timing, the
    late one for -max and the early one for -min, as the timer counts it. Derates on library cells name
    cells that the wrapper lacks. Returns the path, the ports that an exception names, and the clock ports
    and the ports held by case analysis, which have no port timing to compare."""
    source = os.path.join(args.views, level, f"{level}.func.sdc")
    kept, excepted, clocks, held = [], set(), set(), set()
    text = re.sub(r"\\\n\s*", " ", open(source).read())
    for count, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "current_design":
            kept.append(f"current_design {level}_wrapper")
        elif command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                         "set_driving_cell", "set_case_analysis", "set_input_transition", "set_clock_groups"):
            if "get_pins" in line or "get_cells" in line:
                fail(f"{source} command {count}: {command} names an inner object, which the wrapper lacks")
            kept.append(line)
            if command == "create_clock":
                clocks.update(re.findall(r"get_ports \{([^}]+)\}", line))
            if command == "set_case_analysis":
                held.update(re.findall(r"get_ports \{([^}]+)\}", line))
        elif command in ("set_input_delay", "set_output_delay"):
            found = re.fullmatch(r"(set_\w+_delay) (-?[\d.]+) (-clock \[get_clocks \{\w+\}\]) (-min|-max) -add_delay"
                                 r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? (\[get_ports .*\])", line)
            if not found:
                fail(f"{source} command {count} could not be parsed: {line[:120]}")
            command, value, clock, side, reference, ports = found.groups()
            value = float(value)
            if reference:
                if reference not in references:
                    fail(f"flat timing gave no clock arrival at {reference}")
                arrival = references[reference][0 if side == "-max" else 1]
                value += arrival if command == "set_input_delay" else -arrival
            kept.append(f"{command} {value:.4f} {clock} {side} -add_delay {ports}")
        elif command == "set_timing_derate":
            # The view's checks carry the derates already, and its delay arcs take them from the caller.
            if "get_lib_cells" in line:
                continue
            if "get_pins" in line or "get_cells" in line:
                fail(f"{source} command {count}: a derate names an inner object, which the wrapper lacks")
            kept.append(line)
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            # An exception on a port makes its timing unlike a plain budget, so such ports are not compared.
            excepted.update(re.findall(r"get_ports \{([^}]+)\}", line))
            if "get_ports" not in line and "get_pins" not in line and "get_cells" not in line:
                kept.append(line)
        else:
            fail(f"{source} command {count}: no rule for {command} in the wrapper's constraints")
    path = os.path.join(folder, f"{level}_wrapper_{corner.lower()}.func.sdc")
    open(path, "w").write("\n".join(kept) + "\n")
    return path, excepted, clocks | held


def compare(level, corner):
    """Worst slack of each port group, flat and on the corner's timing view, within the corner's bounds."""
    bounds = BOUNDS_PS[corner]
    flat, _ = session(f"{level}_flat_{corner}", {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_STEP": "flat",
                                                 "CHECK_BLOCKS": " ".join(BLOCKS[level])}, args.timer)
    references = {line[1]: (number(line[2]), number(line[3])) for line in flat if line[0] == "reference"}
    ports = bits(verilog_ports(os.path.join(args.views, level, f"{level}.v"), level))
    wrapper_path = wrapper(level, args.out)
    sdc, excepted, untimed = wrapper_constraints(level, references, args.out, corner)
    model, log = session(f"{level}_model_{corner}", {"CHECK_LEVEL": level, "CHECK_CORNER": corner, "CHECK_STEP": "model",
                                                     "CHECK_WRAPPER": wrapper_path, "CHECK_SDC": sdc})
    for line in warnings_between(log, f"reading {sdc}", f"read {sdc}"):
        problem(level, f"{corner}: wrapper constraints: {line.strip()}")

    # worst slack of each group
    def worst(lines):
        groups = {}
        for line in lines:
            if line[0] != "port_slack":
                continue
            name, direction, setup, hold = line[1], line[2], number(line[3]), number(line[4])
            if name not in ports:
                fail(f"{level}: a timing session reports the unknown port {name}")
            if name in untimed:
                continue
            key = (port_group(name), direction)
            if name in excepted:
                key = (f"{port_group(name)} (excepted)", direction)
            low = groups.get(key, (math.inf, math.inf))
            groups[key] = (min(low[0], setup), min(low[1], hold))
        return groups

    flat_groups, model_groups = worst(flat), worst(model)
    if flat_groups.keys() != model_groups.keys():
        fail(f"{level}: the port groups of flat timing and of the {corner} timing view differ")
    sides = [side for side in ("setup", "hold") if side in bounds]
    print(f"check-views: {level}: worst port slack at {corner}, flat and on the timing view (ps; "
          + ", ".join(f"{side} bound {bounds[side]:.0f}" for side in sides) + f", {REASONS[corner]})")
    print(f"    {'group':24} {'dir':6}" + "".join(f" {side + ' flat':>11} {'view':>9} {'diff':>6}" for side in sides))
    worst_difference = {side: (0.0, None) for side in sides}
    for key in sorted(flat_groups):
        values = dict(zip(("setup", "hold"), zip(flat_groups[key], model_groups[key])))
        row = f"    {key[0]:24} {key[1]:6}"
        for side in sides:
            one, other = values[side]
            difference = "-" if math.isinf(one) or math.isinf(other) else f"{other - one:.1f}"
            row += f" {one:11.1f} {other:9.1f} {difference:>6}"
        print(row)
        if "(excepted)" in key[0]:
            continue
        for side in sides:
            one, other = values[side]
            if math.isinf(one) and math.isinf(other):
                continue
            if math.isinf(one) or math.isinf(other) or abs(one - other) > bounds[side]:
                problem(level, f"{corner} {side} slack of {key[0]} {key[1]}s: {one:.1f} ps flat, {other:.1f} ps on "
                               f"the view, bound {bounds[side]:.0f}")
            elif abs(one - other) >= abs(worst_difference[side][0]):
                worst_difference[side] = (other - one, f"{key[0]} {key[1]}s")
    for side in sides:
        difference, where = worst_difference[side]
        if where:
            print(f"check-views: {level}: {corner} {side}: worst difference {difference:+.1f} ps ({where}), "
                  f"bound {bounds[side]:.0f}")
    if excepted:
        print(f"check-views: {level}: not compared, since an exception names them: {', '.join(sorted(excepted))}")
    print(f"check-views: {level}: clocks and ports held by case analysis left out: {', '.join(sorted(untimed))}")


os.makedirs(args.out, exist_ok=True)
levels = args.levels.split()
if not levels:
    fail("no level to check")
for level in levels:
    if level not in BLOCKS:
        fail(f"{level} is no level of this design")
    check_files(level)
for level in levels:
    size = check_views(level)
    check_gds(level, size)
    if level in args.compare.split():
        for corner in BOUNDS_PS:
            compare(level, corner)

for message in problems:
    print(f"check-views: {message}")
print(f"check-views: {'FAIL' if problems else 'PASS'}")
sys.exit(1 if problems else 0)
