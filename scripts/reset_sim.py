#!/usr/bin/env python3
# Reset simulation from unknown state
import argparse
import json
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Run a reset bench on a level's RTL or netlist in four states.")
parser.add_argument("--design", required=True, help="designs/LEVEL.json")
parser.add_argument("--bench", required=True)
parser.add_argument("--model", action="append", default=[], help="cell or macro model the RTL needs")
parser.add_argument("--netlist", help="the level's netlist, run in place of its RTL")
parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the netlist instantiates")
parser.add_argument("--cells", help="cell models of all flavours, for a netlist")
parser.add_argument("--simulator", required=True, help="command that runs a bench")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=300, help="seconds")
args = parser.parse_args()


def fail(message):
    print(f"reset-sim: {message}")
    print("reset-sim: FAIL")
    sys.exit(1)


# fail on a crash too
sys.excepthook = lambda kind, error, trace: (sys.__excepthook__(kind, error, trace), print("reset-sim: FAIL"))


# list the sources
if not os.path.isfile(args.design):
    fail(f"{args.design} is missing")
design = json.load(open(args.design))
if args.netlist and not args.cells:
    fail("a netlist needs --cells")
sources = args.model + (args.block + [args.netlist] if args.netlist else design["files"]) + [args.bench]
missing = [path for path in sources + ([args.cells] if args.netlist else []) if not os.path.isfile(path)]
if missing:
    fail(f"missing sources: {' '.join(missing)}")
top = re.search(r"^module\s+(\w+)", open(args.bench).read(), re.M).group(1)
os.makedirs(args.out, exist_ok=True)
file_list = os.path.join(args.out, "files.f")
with open(file_list, "w") as out:
    cells = [f"-v {os.path.abspath(args.cells)}"] if args.netlist else []
    out.write("\n".join(cells + [os.path.abspath(path) for path in sources]) + "\n")
if args.netlist:
    print(f"reset-sim: {design['top']} netlist {args.netlist}" + "".join(f", block {path}" for path in args.block)
          + f", bench {args.bench}")
else:
    print(f"reset-sim: {design['top']} RTL, {len(design['files'])} files, bench {args.bench}")

# run the bench
log = os.path.join(args.out, "sim.log")
print(f"reset-sim: simulating in four states, log in {log}")
started = time.time()
try:
    status = subprocess.run([*args.simulator.split(), "netlist" if args.netlist else "rtl", file_list, top, log],
                            timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"the simulation ran over {args.timeout} s")
except OSError as error:
    fail(f"the simulator did not start: {error}")
print(f"reset-sim: simulation ended with status {status} after {time.time() - started:.0f} s")

# judge the log
text = open(log, errors="replace").read() if os.path.isfile(log) else ""
for line in re.findall(r"^reset: .*$", text, re.M):
    print(line)
if status != 0 or not re.search(r"^RESET CHECK PASS", text, re.M):
    for line in text.splitlines()[-10:]:
        if not line.startswith("reset: "):
            print(f"    {line}")
    fail(f"{design['top']} has unknown control outputs after reset, or the bench did not finish")
print(f"reset-sim: {design['top']}: no control output unknown after reset")
print("reset-sim: PASS")
