#!/usr/bin/env python3
# Spare cells of the tile renamed
# deliberate test bug: every spare cell of the tile's final DEF loses its spare name, as if the flow had
# added none, so layout-figures must find no spares and logic beyond their reach. It edits the run's copy of
# build/ssa_tile/final.def only.
import re
import sys

path = "build/ssa_tile/final.def"
text = open(path).read()
text, count = re.subn(r"\bspare_(\d+)_", r"logic_\1_", text)
if not count:
    sys.exit(f"no_spares: no spare cell in {path}")
open(path, "w").write(text)
print(f"no_spares: {count} spare names changed in {path}")
