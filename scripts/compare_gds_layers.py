#!/usr/bin/env python3
# Layer-by-layer GDS comparison

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"compare-gds: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell, layer by layer and by placement.")
parser.add_argument("first", help="layout A")
parser.add_argument("second", help="layout B")
parser.add_argument("--top", help="top cell, by default the single top cell of each file")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--layer-map", help="KLayout layer properties that name the layers, by default the kit's asap7.lyp")
args = parser.parse_args()
sys.stdout.reconfigure(line_buffering=True)
started = time.time()

# name the layers from the kit's layer properties
map_path = args.layer_map
if map_path is None:
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, give --layer-map")
    map_path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
try:
    root = ElementTree.parse(map_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer map {map_path}: {error}")
names = {}
for properties in root.iter("properties"):
    source = re.fullmatch(r"(\d+)/(\d+)@\d+", properties.findtext("source") or "")
    if source:
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "")
        names[(int(source[1]), int(source[2]))] = label
if not names:
    fail(f"no layers named in {map_path}")
routing = {key for key, label in names.items() if re.match(r"[MV]\d+ ", label)}


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{path} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells, give --top")
        top = tops[0]
    print(f"compare-gds: {path} read, top {top.name}, {top.child_instances()} instances, {time.time() - started:.0f} s")
    return layout, top


# read both layouts
for path in (args.first, args.second):
    if not os.path.isfile(path):
        fail(f"no file {path}")
layout_a, top_a = read_layout(args.first)
layout_b, top_b = read_layout(args.second)
if top_a.name != top_b.name:
    fail(f"top cells differ: {top_a.name} in A, {top_b.name} in B")
if layout_a.dbu != layout_b.dbu:
    fail(f"database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")
dbu = layout_a.dbu


def placements(layout, top):
    found = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        for trans in instance.dcell_inst.each_cplx_trans():
            found[(name, str(trans))] += 1
    return found


def by_master(found):
    totals = Counter()
    for (name, _), count in found.items():
        totals[name] += count
    return totals


# Count a via apart from a placed cell, so that a rerouted net does not read as a move.
# A via cell holds shapes on metal and via layers only, while a black box (the SRAMs) holds none.
def is_via(layout, name):
    cell = layout.cell(name)
    if cell is None or cell.child_cells():
        return False
    drawn = {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
             if not cell.bbox_per_layer(index).empty()}
    return bool(drawn) and drawn <= routing


# compare the placements under the top
placed_a = placements(layout_a, top_a)
placed_b = placements(layout_b, top_b)
only_a = placed_a - placed_b
only_b = placed_b - placed_a
masters = sorted({name for name, _ in only_a} | {name for name, _ in only_b})
kinds = {name: "via" if is_via(layout_a, name) or is_via(layout_b, name) else "cell" for name in masters}
changed = by_master(only_a + only_b)
moved_cells = sum(count for name, count in changed.items() if kinds[name] == "cell")
moved_vias = sum(count for name, count in changed.items() if kinds[name] == "via")
print(f"compare-gds: placements compared, {sum(only_a.values())} only in A, {sum(only_b.values())} only in B, "
      f"{time.time() - started:.0f} s")

# XOR each layer hierarchically, then flatten only the difference
store = db.DeepShapeStore()
store.threads = args.threads
layers = sorted({(info.layer, info.datatype) for info in layout_a.layer_infos() + layout_b.layer_infos()})
rows = []
for number, key in enumerate(layers, 1):
    layer_started = time.time()
    label = names.get(key, "")
    regions = []
    texts = []
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            continue
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(Counter(str(text) for text in db.Texts(top.begin_shapes_rec(index)).each()))
    difference = regions[0] ^ regions[1]
    difference.flatten()
    area = difference.area() * dbu * dbu
    polygons = difference.merged().count()
    text_changes = sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())
    shapes = [region.count() + sum(counts.values()) for region, counts in zip(regions, texts)]
    verdict = "differs" if polygons or text_changes else "same"
    rows.append((label or "-", f"{key[0]}/{key[1]}", shapes[0], shapes[1], area, polygons, text_changes, verdict))
    print(f"compare-gds: [{number}/{len(layers)}] {key[0]}/{key[1]} {label}: {verdict}, XOR {area:.4f} um2 "
          f"in {polygons} polygons, {text_changes} texts changed, {time.time() - layer_started:.1f} s")
    del regions, difference

# write the tables
lines = [f"A: {args.first}", f"B: {args.second}", f"Top: {top_a.name}", ""]
lines.append(f"{'Layer':<16} {'GDS':>7} {'Shapes A':>10} {'Shapes B':>10} {'XOR um2':>12} {'XOR polygons':>12} "
             f"{'Texts changed':>13}  Verdict")
for row in rows:
    lines.append(f"{row[0]:<16} {row[1]:>7} {row[2]:>10} {row[3]:>10} {row[4]:>12.4f} {row[5]:>12} {row[6]:>13}  {row[7]}")
lines += ["", f"Placements under {top_a.name}: {sum(placed_a.values())} instances in A, {sum(placed_b.values())} in B"]
if masters:
    lines.append(f"{'Cell':<40} {'Kind':<5} {'In A':>7} {'In B':>7} {'Only in A':>10} {'Only in B':>10}")
    totals = [by_master(found) for found in (placed_a, placed_b, only_a, only_b)]
    for name in masters:
        lines.append(f"{name:<40} {kinds[name]:<5} " + " ".join(f"{total[name]:>{width}}" for total, width in zip(totals, (7, 7, 10, 10))))
differing = [row[1] for row in rows if row[7] == "differs"]
lines += ["", f"Layers that differ: {len(differing)} of {len(rows)} ({' '.join(differing) or 'none'})",
          f"Cell placements: {f'differ, {moved_cells} instances in one layout only' if moved_cells else 'same'} "
          f"(via instances added or removed: {moved_vias})"]
print("\n".join(lines))

# list every instance that only one side holds
with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n\nInstances in one layout only (cell, transformation in um)\n")
    for side, instances in (("A", only_a), ("B", only_b)):
        for (name, trans), count in sorted(instances.items()):
            report.write(f"only in {side}: {name} {trans}" + (f" x{count}" if count > 1 else "") + "\n")
print(f"compare-gds: report {args.report}, done in {time.time() - started:.0f} s")
