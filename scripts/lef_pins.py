#!/usr/bin/env python3
# Outline and pins of a block's LEF
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="List a block LEF's outline and pins, or compare them with a list written before.")
parser.add_argument("lef", help="the block's LEF")
parser.add_argument("--compare", metavar="LIST", help="a list written by this script; any difference in outline or pins fails")
parser.add_argument("--source", default="", help="where the LEF came from, for the list's title line")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)


def fail(message):
    print(f"lef-pins: {message}")
    print("lef-pins: FAIL")
    sys.exit(1)


# read the macro
# The outline, each pin's direction, use, layers and shapes, and the layers that the obstructions cover.
try:
    text = open(args.lef).read()
except OSError as error:
    fail(f"cannot read {args.lef}: {error}")
macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
if len(macros) != 1:
    fail(f"{args.lef} holds {len(macros)} macros, where one is needed")
name, body = macros[0]
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
if not size:
    fail(f"{args.lef} gives {name} no SIZE")
lines = [f"outline {float(size.group(1)):.3f} {float(size.group(2)):.3f}"]
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M)
if not pins:
    fail(f"{args.lef} gives {name} no pins")
for pin, pin_body in pins:
    direction = re.search(r"DIRECTION (\S+) ;", pin_body)
    use = re.search(r"USE (\S+) ;", pin_body)
    shapes = []
    layer = None
    for line in pin_body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            if layer is None:
                fail(f"{pin} has a shape before any layer")
            shapes.append(f"{layer} " + " ".join(f"{float(value):.3f}" for value in found.groups()))
    if not shapes:
        fail(f"{pin} has no shape")
    for shape in sorted(shapes):
        lines.append(f"pin {pin} {direction.group(1) if direction else '-'} {use.group(1) if use else '-'} {shape}")
obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
obstruction_layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstruction.group(1)))) if obstruction else []
print(f"lef-pins: {name}, {len(pins)} pins, obstructions on {len(obstruction_layers)} layers", file=sys.stderr)

if not args.compare:
    print(f"# Outline and pins of {name}{' in ' + args.source if args.source else ''}, written by scripts/lef_pins.py")
    print("\n".join(lines))
    print("obstruction layers " + " ".join(obstruction_layers))
    sys.exit(0)

# compare with the list
# Outline and pins must be equal; obstructions may differ and are reported.
try:
    reference = [line for line in open(args.compare).read().splitlines() if line and not line.startswith("#")]
except OSError as error:
    fail(f"cannot read {args.compare}: {error}")
reference_obstructions = [line for line in reference if line.startswith("obstruction layers")]
reference = [line for line in reference if not line.startswith("obstruction layers")]
if not reference or not reference[0].startswith("outline "):
    fail(f"{args.compare} has no outline line")
missing = sorted(set(reference) - set(lines))
added = sorted(set(lines) - set(reference))
for line in missing[:10]:
    print(f"lef-pins: only in {args.compare}: {line}")
for line in added[:10]:
    print(f"lef-pins: only in {args.lef}: {line}")
old_layers = reference_obstructions[0].split()[2:] if reference_obstructions else []
if old_layers != obstruction_layers:
    print(f"lef-pins: note: obstructions cover {' '.join(obstruction_layers)}, where the list has {' '.join(old_layers)}")
else:
    print(f"lef-pins: obstructions cover the same {len(old_layers)} layers")
if missing or added:
    fail(f"{len(missing)} outline or pin lines only in the list and {len(added)} only in the LEF")
print(f"lef-pins: outline and {len(pins)} pins equal those of {args.compare}")
print("lef-pins: PASS")
