#!/usr/bin/env python3
# Metal end widths over a whole GDS

import argparse
import sys
import time

import klayout.db as db

# the kit's rules M4.W.5 and M5.W.5: no M4 shape narrower than 44 nm in x, no M5 shape narrower than 44 nm in y
RULES = [
    ("M4.W.5", 40, 44, 90),
    ("M5.W.5", 50, 44, 0),
]


def fail(message):
    print(f"metal-width: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# read the layout
started = time.time()
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
cell = layout.cell(args.top)
if cell is None:
    fail(f"{args.gds} has no cell {args.top}")
print(f"metal-width: {args.gds} read in {time.time() - started:.0f} s, dbu {layout.dbu} um")

# check each rule on the merged layer, hierarchically
store = db.DeepShapeStore()
store.threads = args.threads
found = {}
with open(args.report, "w") as report:
    for rule, number, width_nm, angle in RULES:
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"{args.gds} has no layer {number}/0 for {rule}")
        region = db.Region(cell.begin_shapes_rec(index), store)
        region.merged_semantics = True
        if region.is_empty():
            fail(f"layer {number}/0 of {args.top} is empty")
        pairs = region.width_check(round(width_nm / 1000 / layout.dbu), False, db.Metrics.Projection)
        edges = pairs.edges().with_angle(angle, False)
        found[rule] = edges.count()
        for edge in edges.each():
            box = edge.bbox().to_dtype(layout.dbu)
            report.write(f"{rule} {box.center().x:.3f} {box.center().y:.3f}\n")
        print(f"metal-width: {rule}: {found[rule]} markers on {region.count()} shapes of layer {number}")

print(f"metal-width: {args.top}: checked in {time.time() - started:.0f} s")
if any(found.values()):
    fail(", ".join(f"{rule} {count}" for rule, count in found.items() if count) + f", places in {args.report}")
print("metal-width: PASS")
