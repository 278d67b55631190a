# Stream a routed DEF to GDS

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
lef_files = [os.path.abspath(name) for name in os.environ["STREAM_LEFS"].split()]
layout_files = [os.path.abspath(name) for name in os.environ["STREAM_GDS"].split()]
black_boxes = os.environ.get("STREAM_BLACK_BOXES", "").split()
platform = os.environ["PLATFORM_DIR"]

# read the DEF with the platform's layer map
# The LEF paths are given whole, so that no via is lost to a path that counts from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {def_file} read, top cell {top.name}")

# empty the cells of the library masters
masters = set()
for lef in lef_files:
    with open(lef) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()

# take each master's layout from its GDS
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name in layout_files:
    layout.read(name, gds_options)
    print(f"stream: {name} merged")

# stop on a master that no GDS gave
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.name in masters and child.is_empty() and not any(re.fullmatch(box, child.name) for box in black_boxes):
        empty.append(child.name)
if empty:
    sys.exit(f"stream: no layout for {len(empty)} masters: {' '.join(sorted(empty)[:10])}")

# write the top and all below it
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print(f"stream: {gds_file} written, {sum(1 for _ in top.each_inst())} instances")
