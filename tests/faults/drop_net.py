#!/usr/bin/env python3
# One net missing from the tile's FF parasitics
# deliberate test bug: the net of window_data0[17] is cut out of the tile's trial FF parasitics, so the
# hand-off read-back must find a loaded net without parasitics in ssa_tile_ff.spef. It edits the run's copy.
import re
import sys

path = "build/trial_signoff/ssa_tile/parasitics/FF.spef"
net = "window_data0[17]"
text = open(path).read()
found = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
name = found.group(1) if found else net
block = re.search(rf"^\*D_NET {re.escape(name)} .*?^\*END\n", text, re.M | re.S)
if not block:
    sys.exit(f"drop_net: {path} has no net {net}")
open(path, "w").write(text[:block.start()] + text[block.end():])
print(f"drop_net: the net {net} cut out of {path}")
