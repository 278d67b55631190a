#!/usr/bin/env python3
# Spare groups of one quarter of the top renamed
# deliberate test bug: the spare groups whose sites lie in the quarter of the top's die that holds the most of
# them lose their spare names, as if the flow had left that quarter without spares, so layout-figures must
# find logic beyond the reach of a spare while the other groups stay complete. It edits the run's copies of
# build/wragby_ssa/final.def and build/wragby_ssa/place.def only, so that the spares still match placement.
import re
import sys

final = "build/wragby_ssa/final.def"
placement = "build/wragby_ssa/place.def"
text = open(final).read()

# find the die's quarters
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
if not die:
    sys.exit(f"spare_gap: no DIEAREA in {final}")
left, bottom, right, top = map(int, die.groups())
middle_x, middle_y = (left + right) / 2, (bottom + top) / 2

# place each group by the mean of its cells
cells = {}
for found in re.finditer(r"^\s*- spare_(\d+)_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
    cells.setdefault(found.group(1), []).append((int(found.group(2)), int(found.group(3))))
if not cells:
    sys.exit(f"spare_gap: no spare cell in {final}")
quarters = {}
for group, places in cells.items():
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    quarter = ("north" if y >= middle_y else "south") + ("east" if x >= middle_x else "west")
    quarters.setdefault(quarter, []).append(group)

# rename the groups of the fullest quarter
quarter, groups = max(sorted(quarters.items()), key=lambda item: len(item[1]))
if len(groups) == len(cells):
    sys.exit(f"spare_gap: every group of {final} lies in its {quarter} quarter")
pattern = re.compile(r"\bspare_(" + "|".join(sorted(groups)) + r")_")
for path in (final, placement):
    changed, count = pattern.subn(r"logic_\1_", open(path).read())
    if not count:
        sys.exit(f"spare_gap: no spare of groups {', '.join(sorted(groups))} in {path}")
    open(path, "w").write(changed)
    print(f"spare_gap: {count} names of the {len(groups)} groups in the {quarter} quarter "
          f"({', '.join(sorted(groups))}) changed in {path}")
