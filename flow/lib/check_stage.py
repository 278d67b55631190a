# Routed stage gate

import sys

level, report = sys.argv[1], sys.argv[2]
pending_file = sys.argv[3] if len(sys.argv) > 3 else "signoff/pending"

# read the stage's figures
figures = {}
with open(report) as handle:
    for line in handle:
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]

# read the pending rows of this level
pending = {}
with open(pending_file) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            item, _, reason = line.strip().partition(" ")
            pending[item] = reason.strip()

# judge router markers and slack
failures = []
slacks = sorted(name for name in figures if name.startswith(("setup_wns_ps_", "hold_wns_ps_")))
if "router_markers" not in figures or not slacks:
    sys.exit(f"check: {report} lacks router_markers or per-corner slack")
checks = [("router_markers", "routing", lambda value: value == 0)]
checks += [(name, "slack", lambda value: value >= 0) for name in slacks]
for name, item, passes in checks:
    try:
        value = float(figures[name])
    except ValueError:
        sys.exit(f"check: {name} in {report} is not a number: {figures[name]}")
    if passes(value):
        print(f"check: {level} {name} {value:g} passes")
    elif f"{level}:{item}" in pending:
        print(f"check: {level} {name} {value:g} fails, listed as {level}:{item}")
    else:
        print(f"check: {level} {name} {value:g} fails and signoff/pending has no {level}:{item} row")
        failures.append(name)

if failures:
    sys.exit(f"check: {level} fails on {', '.join(failures)}")
print(f"check: {level} {report} passes")
