#!/usr/bin/env python3
# Every LVT cell of the tile made SLVT
# deliberate test bug: the tile's final DEF names the SLVT twin of every LVT cell, so layout-figures must
# find the tile's SLVT share over the limit. It edits the run's copy of build/ssa_tile/final.def only.
import re
import sys

path = "build/ssa_tile/final.def"
text = open(path).read()
text, count = re.subn(r"(\b\w+_ASAP7_75t)_L\b", r"\1_SL", text)
if not count:
    sys.exit(f"slvt_tile: no LVT cell in {path}")
open(path, "w").write(text)
print(f"slvt_tile: {count} LVT cells made SLVT in {path}")
