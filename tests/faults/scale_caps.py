#!/usr/bin/env python3
# Tile capacitances multiplied by five
# deliberate test bug: every capacitance in the tile's trial parasitics is made five times its value, so
# flat-timing must find the tile's paths and clock tree too slow. It edits the run's copy only.
import glob
import sys

paths = sorted(glob.glob("build/trial_signoff/ssa_tile/parasitics/*.spef"))
if not paths:
    sys.exit("scale_caps: no trial parasitics of ssa_tile; make trial-signoff-ssa_tile writes them")
for path in paths:
    lines = []
    section = None
    for line in open(path):
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * 5:g}\n"
        elif section == "*CAP" and len(words) in (3, 4):
            line = " ".join(words[:-1] + [f"{float(words[-1]) * 5:g}"]) + "\n"
        lines.append(line)
    open(path, "w").writelines(lines)
    print(f"scale_caps: every capacitance of {path} multiplied by 5")
