#!/usr/bin/env python3
# Logic cone comparison of two netlists
import argparse
import glob
import gzip
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_modules  # noqa: E402

parser = argparse.ArgumentParser(
    description="List the logic cones whose function differs between two gate-level netlists of one design.")
parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lib", "NLDM"))
parser.add_argument("--corner", default="SS")
parser.add_argument("--macro-liberty", action="append", default=[],
                    help="Liberty file of a macro, whose instances are black boxes")
parser.add_argument("--top", required=True)
parser.add_argument("--vectors", type=int, default=4096)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--report", required=True)
parser.add_argument("old")
parser.add_argument("new")
args = parser.parse_args()
started = time.time()


def say(message):
    print(f"compare-cones: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"compare-cones: error: {message}", flush=True)
    sys.exit(1)


# read the Liberty files
# Only the groups and attributes used here are picked out of the text. Timing and power groups inside a pin
# carry none of them.
LIBERTY = re.compile(r'\b(cell|pin|bus|ff|latch)\s*\(([^)]*)\)\s*\{'
                     r'|\b(direction|function|state_function|next_state|clocked_on|clear|preset|data_in|enable'
                     r'|clock_gate_\w+_pin)\s*:\s*"?([^";]*)"?\s*;')
cells = {}


def read_liberty(path, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    cell = group = None
    for found in LIBERTY.finditer(text):
        kind, argument, attribute, value = found.groups()
        if kind == "cell":
            cell = cells[argument.strip().strip('"')] = {"pins": {}, "state": None, "macro": macro}
            group = None
        elif cell is None:
            continue
        elif kind in ("pin", "bus"):
            group = cell["pins"].setdefault(argument.strip().strip('"').split("[")[0], {})
        elif kind in ("ff", "latch"):
            group = cell["state"] = {"variables": [name.strip() for name in argument.split(",")]}
        elif group is not None:
            group[attribute] = value.strip()


def release(path):
    return int(re.search(r"_nldm_(\d+)\.lib", path).group(1))


liberty_files = []
for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
    for flavour in ("LVT", "RVT", "SLVT"):
        pattern = f"asap7sc7p5t_{family}_{flavour}_{args.corner}_nldm_*.lib*"
        found = glob.glob(os.path.join(args.liberty_dir, pattern))
        if not found:
            fail(f"no Liberty file {pattern} in {args.liberty_dir}")
        liberty_files.append(max(found, key=release))
for path in args.macro_liberty:
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
for path in (args.old, args.new):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
if args.vectors < 1:
    fail("--vectors must be at least 1")
for path in liberty_files:
    read_liberty(path, macro=False)
    say(f"read {os.path.basename(path)}")
for path in args.macro_liberty:
    read_liberty(path, macro=True)
    say(f"read {path}")


# compile cell functions
# A function becomes a Python lambda over bit-parallel integers, with m the mask of all vectors.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'*&+|^()]))")


def compile_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            raise ValueError(f"unreadable function '{text}'")
        items.append(found.group(found.lastindex))
        position = found.end()
    items.append(None)
    names = set()
    index = 0

    def peek():
        return items[index]

    def take():
        nonlocal index
        index += 1
        return items[index - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return "(" + " & ".join(terms) + ")"

    def factor():
        item = take()
        if item == "!":
            return f"(m ^ {factor()})"
        if item == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif item == "0":
            result = "0"
        elif item == "1":
            result = "m"
        elif item is not None and (item[0].isalpha() or item[0] == "_"):
            names.add(item)
            result = f"v[{item!r}]"
        else:
            raise ValueError(f"unreadable function '{text}'")
        while peek() == "'":
            take()
            result = f"(m ^ {result})"
        return result

    source = either()
    if peek() is not None:
        raise ValueError(f"unreadable function '{text}'")
    return eval(f"lambda v, m: {source}"), names


# classify the cells in use
# Sequential outputs follow the state. The polarity of each output is found by clocking in a 1 and a 0 on the
# data pin with every other pin of next_state at 0, which is the functional mode of the kit's scan flops.
models = {}


def model(cell_name):
    if cell_name in models:
        return models[cell_name]
    cell = cells.get(cell_name)
    if cell is None:
        raise ValueError(f"cell {cell_name} is in no Liberty file")
    pins = cell["pins"]
    inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
    outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
    entry = {"inputs": inputs, "outputs": {}}
    state = cell["state"]
    clocks = [pin for pin in inputs if "clock_gate_clock_pin" in pins[pin]]
    if cell["macro"]:
        entry["kind"] = "macro"
    elif clocks:
        entry["kind"] = "clock gate"
        entry["clocks"] = clocks
    elif state:
        entry["kind"] = "register"
        _, clock_names = compile_function(state.get("clocked_on") or state.get("enable") or "")
        entry["clocks"] = sorted(clock_names)
        next_function, next_names = compile_function(state.get("next_state") or state.get("data_in") or "")
        data = "D" if "D" in next_names else (next(iter(next_names)) if len(next_names) == 1 else None)
        if data is None or not entry["clocks"]:
            raise ValueError(f"no data or clock pin in the state of {cell_name}")
        stored = next_function({name: 0b10 if name == data else 0 for name in next_names}, 0b11)
        first, second = (state["variables"] + [None])[:2]
        for pin in outputs:
            output_function, output_names = compile_function(pins[pin].get("function", ""))
            if not output_names <= {first, second}:
                raise ValueError(f"output {pin} of {cell_name} reads more than the state")
            value = output_function({first: stored, second: stored ^ 0b11}, 0b11)
            if value not in (0b10, 0b01):
                raise ValueError(f"output {pin} of {cell_name} follows no state")
            entry["outputs"][pin] = value == 0b01
    else:
        entry["kind"] = "gate"
        for pin in outputs:
            if "function" not in pins[pin]:
                raise ValueError(f"output {pin} of {cell_name} has no function")
            function, names = compile_function(pins[pin]["function"])
            if not names <= set(inputs):
                raise ValueError(f"function of {cell_name}/{pin} reads pins that are not inputs")
            entry["outputs"][pin] = (function, sorted(names))
    if entry["kind"] in ("macro", "clock gate"):
        entry["outputs"] = dict.fromkeys(outputs)
    models[cell_name] = entry
    return entry


# build one netlist
def constant(net):
    text = net[len("const:"):]
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if found:
        width = int(found.group(1) or 32)
        value = int(found.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[found.group(2).lower()])
    elif text.isdigit():
        width, value = 1, int(text)
    else:
        raise ValueError(f"constant {text} has unknown bits")
    if value == 0:
        return 0
    if value == (1 << width) - 1:
        return 1
    raise ValueError(f"constant {text} of mixed bits")


def instance_key(name):
    return name[1:] if name.startswith("\\") else name


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def build(path):
    modules = read_modules([path])
    if args.top not in modules:
        raise ValueError(f"{path} holds no module {args.top}")
    module = modules[args.top]

    # join assigned nets
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in module.assigns:
        if not right.startswith("const:"):
            parent[find(left)] = find(right)

    drivers = {}

    def drive(net, driver):
        net = find(net)
        if net in drivers:
            raise ValueError(f"net {net} has more than one driver")
        drivers[net] = driver

    for left, right in module.assigns:
        if right.startswith("const:"):
            drive(left, ("constant", constant(right)))

    # drive the nets of input ports and take output ports as points
    points = {}
    for port in module.ports:
        direction = module.directions.get(port)
        if port in module.widths:
            high, low = module.widths[port]
            step = -1 if high >= low else 1
            bits = [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits = [port]
        for bit in bits:
            if direction == "input":
                drive(bit, ("free", bit))
            elif direction == "output":
                points[bit] = bit
            else:
                raise ValueError(f"port {port} is {direction or 'undeclared'}")

    # drive the outputs of instances and take the inputs of registers, clock gates and macros as points
    counts = {}
    for cell_name, name, pins in module.instances:
        if not any(pins.values()):
            continue
        entry = model(cell_name)
        counts[entry["kind"]] = counts.get(entry["kind"], 0) + 1
        key = instance_key(name)
        for pin in pins:
            if pin not in entry["inputs"] and pin not in entry["outputs"]:
                raise ValueError(f"pin {pin} of {name} is not an input or output of {cell_name}")
        for pin, output in entry["outputs"].items():
            for pin_name, bit in pin_bits(pin, pins.get(pin, [])):
                if entry["kind"] == "gate":
                    drive(bit, ("gate", output, name, pins))
                elif entry["kind"] == "register":
                    drive(bit, ("free", key, output))
                else:
                    drive(bit, ("free", f"{key}/{pin_name}"))
        if entry["kind"] != "gate":
            for pin in entry["inputs"]:
                if pin in entry.get("clocks", []):
                    continue
                for pin_name, bit in pin_bits(pin, pins.get(pin, [])):
                    points[f"{key}/{pin_name}"] = bit
    return {"find": find, "drivers": drivers, "points": points, "counts": counts, "values": {}}


# simulate the cones of the points
def source(design, bit):
    return bit if bit.startswith("const:") else design["find"](bit)


def fanin(design, driver):
    _, (function, names), name, pins = driver
    nets = {}
    for pin in names:
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise ValueError(f"input {pin} of {name} is not connected")
        nets[pin] = source(design, bits[0])
    return nets


def evaluate(design, start, mask):
    values, drivers = design["values"], design["drivers"]
    stack = [start]
    pending = set()
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = ("constant", constant(net)) if net.startswith("const:") else drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver and is no input")
        if driver[0] == "constant":
            values[net] = mask if driver[1] else 0
        elif driver[0] == "free":
            value = random.Random(f"{args.seed}/{driver[1]}").getrandbits(args.vectors)
            values[net] = value ^ mask if len(driver) > 2 and driver[2] else value
        else:
            nets = fanin(design, driver)
            missing = [item for item in nets.values() if item not in values]
            if missing:
                if net in pending:
                    raise ValueError(f"combinational loop through {net}")
                pending.add(net)
                stack.extend(missing)
                continue
            values[net] = driver[1][0]({pin: values[item] for pin, item in nets.items()}, mask)
        stack.pop()
    return values[start]


def support(design, start):
    found = set()
    seen = {start}
    stack = [start]
    while stack:
        net = stack.pop()
        driver = None if net.startswith("const:") else design["drivers"][net]
        if driver is None or driver[0] == "constant":
            continue
        if driver[0] == "free":
            found.add(driver[1])
            continue
        for item in fanin(design, driver).values():
            if item not in seen:
                seen.add(item)
                stack.append(item)
    return found


def compact(names):
    # Runs of bits of one bus or register array are written as a range
    groups = {}
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
        if found:
            groups.setdefault((found.group(1), found.group(3)), []).append(int(found.group(2)))
        else:
            groups[(name, None)] = []
    pieces = []
    for (stem, tail), indices in sorted(groups.items()):
        if tail is None:
            pieces.append(stem)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            pieces.append(f"{stem}[{high}:{low}]{tail}" if high != low else f"{stem}[{low}]{tail}")
    return ", ".join(pieces) or "(none)"


# compare both netlists
mask = (1 << args.vectors) - 1
designs = {}
try:
    for label, path in (("old", args.old), ("new", args.new)):
        say(f"reading the {label} netlist {path}")
        design = designs[label] = build(path)
        counts = ", ".join(f"{kind}s {count}" for kind, count in sorted(design["counts"].items()))
        say(f"{label}: {counts}, {len(design['points'])} points")

    old, new = designs["old"], designs["new"]
    common = sorted(set(old["points"]) & set(new["points"]))
    say(f"simulating {len(common)} common points with {args.vectors} vectors")
    differences = []
    for number, point in enumerate(common, 1):
        old_value = evaluate(old, source(old, old["points"][point]), mask)
        new_value = evaluate(new, source(new, new["points"][point]), mask)
        count = bin(old_value ^ new_value).count("1")
        if count:
            differences.append((point, count))
        if number % 2000 == 0 or number == len(common):
            say(f"{number} of {len(common)} points simulated, {len(differences)} differ")
    supports = {point: [compact(support(design, source(design, design["points"][point])))
                        for design in (old, new)] for point, _ in differences}
except (NetlistError, ValueError, KeyError) as error:
    fail(str(error))

# write the report
only_old = sorted(set(old["points"]) - set(new["points"]))
only_new = sorted(set(new["points"]) - set(old["points"]))
lines = [
    "Logic cone comparison",
    "",
    f"Old netlist  {args.old}",
    f"New netlist  {args.new}",
    f"Top          {args.top}",
    f"Vectors      {args.vectors} (seed {args.seed})",
    "",
    f"Points compared  {len(common)}",
    f"Equal            {len(common) - len(differences)}",
    f"Different        {len(differences)}",
    f"Only in old      {len(only_old)}",
    f"Only in new      {len(only_new)}",
    "",
    "Different points",
]
for point, count in differences:
    lines.append(f"  {point}  differs in {count} of {args.vectors} vectors")
    lines.append(f"    old support: {supports[point][0]}")
    lines.append(f"    new support: {supports[point][1]}")
lines += ["", "Points only in the old netlist"] + [f"  {point}" for point in only_old]
lines += ["", "Points only in the new netlist"] + [f"  {point}" for point in only_new]
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
with open(args.report, "w") as out:
    out.write("\n".join(lines) + "\n")
say(f"{len(differences)} of {len(common)} points differ, {len(only_old)} only in old, "
    f"{len(only_new)} only in new, report in {args.report}")
