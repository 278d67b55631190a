#!/usr/bin/env python3
# Scan enable tied low on one tile flop
# deliberate test bug: one flop of the tile's chain 0 loses its scan enable, so scan-sim must see chain 0
# come out wrong. It edits the run's copy of build/ssa_tile/final.v and nothing else.
import re
import sys

path = "build/ssa_tile/final.v"
flop = r"\g_column[0].u_column_add.column_nan_q$_DFF_P_"
text = open(path).read()
start = text.find(flop + " ")
if start < 0:
    sys.exit(f"scan_enable_tied: {flop} is not in {path}")
end = text.index(";", start)
instance, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"scan_enable_tied: {flop} has {count} SE pins")
open(path, "w").write(text[:start] + instance + text[end:])
print(f"scan_enable_tied: SE of {flop} tied to 0 in {path}")
