#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, port_directions, read_modules  # noqa: E402

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
parser.add_argument("--design", required=True, help="designs/LEVEL.json")
parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                    help="netlist of a hardened block that the level instantiates")
parser.add_argument("--cells", required=True, help="cell models of all flavours")
parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
parser.add_argument("--simulator", required=True, help="command that runs a netlist bench")
parser.add_argument("--out", required=True)
parser.add_argument("--expect", action="append", default=[], metavar="CHAIN=CLOCK[:INSTANCE]",
                    help="the clock port of a chain's flops, and the hardened block whose chains it passes")
parser.add_argument("--same-chains", metavar="NETLIST",
                    help="a netlist of the level whose chains must hold the same flops in the same order")
parser.add_argument("--checked-bits", type=int, default=256)
parser.add_argument("--timeout", type=int, default=600, help="seconds")
args = parser.parse_args()


def fail(message):
    print(f"scan-sim: {message}")
    print("scan-sim: FAIL")
    sys.exit(1)


# fail on a crash too
sys.excepthook = lambda kind, error, trace: (sys.__excepthook__(kind, error, trace), print("scan-sim: FAIL"))


def union_find(pairs):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in pairs:
        parent[find(left)] = find(right)
    return find


# read the design file and the netlists
for path in ([args.design, args.netlist, args.cells, *args.macro_model] + [item.split("=", 1)[-1] for item in args.block]
             + ([args.same_chains] if args.same_chains else [])):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
design = json.load(open(args.design))
top = design["top"]
clocks = [clock["port"] for clock in design["clocks"]]
resets = [design["reset"]] + design.get("more_resets", [])
blocks = dict(item.split("=", 1) for item in args.block)
print(f"scan-sim: {top} from {args.netlist}" + "".join(f", {name} from {path}" for name, path in blocks.items()))
started = time.time()
try:
    modules = read_modules([args.netlist] + list(blocks.values()))
except NetlistError as error:
    fail(f"netlist not read: {error}")
if top not in modules:
    fail(f"{args.netlist} holds no module {top}")
for name in blocks:
    if name not in modules:
        fail(f"{blocks[name]} holds no module {name}")
library = port_directions([args.cells] + args.macro_model)
for name in blocks:
    library[name] = modules[name].directions
print(f"scan-sim: netlists read in {time.time() - started:.0f} s")


# trace the chains of one module
# A chain runs from scan_in[k] through SI pins, buffers, inverters and the chains of hardened blocks to
# scan_out[k]. Each scan flop drives QN, so the chain inverts once a flop and once an inverter.
def trace_module(module, block_chains, report=True):
    find = union_find(module.assigns)
    loads = {}
    outputs = {}
    drivers = {}
    for cell, name, pins in module.instances:
        directions = library.get(cell)
        if directions is None:
            raise NetlistError(f"no model of {cell} ({name})")
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 and pin in directions else f"{pin}[{len(bits) - 1 - index}]"
                if directions.get(pin) == "output":
                    outputs[(name, pin_bit)] = find(bit)
                    drivers[find(bit)] = (cell, name)
                else:
                    loads.setdefault(find(bit), []).append((cell, name, pin_bit))

    if "scan_in" not in module.widths:
        raise NetlistError(f"{module.name} has no scan_in bus")
    high, low = module.widths["scan_in"]
    chain_count = abs(high - low) + 1
    scan_flops = {name for cell, name, pins in module.instances if cell.startswith("SDF")}
    clock_inputs = {name: pins["CLK"][0] for cell, name, pins in module.instances if cell.startswith("SDF")}
    input_ports = {find(port): port for port, direction in module.directions.items()
                   if direction == "input" and port not in module.widths}
    inputs_of = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if len(bits) == 1:
                inputs_of[(name, pin)] = find(bits[0])

    # trace a flop's clock through buffers, inverters and clock gates to its port
    def clock_port(net):
        for depth in range(64):
            if net in input_ports:
                return input_ports[net]
            cell, name = drivers.get(net, ("", ""))
            through = "CLK" if cell.startswith("ICG") else "A" if re.match(r"(BUF|INV|HB)", cell) else None
            if through is None or (name, through) not in inputs_of:
                return None
            net = inputs_of[(name, through)]
        return None

    def successors(net, inverted, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if net in port_nets:
            found.append(("port", port_nets[net], inverted))
        for cell, name, pin in loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell in block_chains and pin.startswith("scan_in["):
                found.append(("block", (cell, name, int(pin[8:-1])), inverted))
            elif re.match(r"(BUF|INV|HB)", cell) and pin == "A":
                following = outputs.get((name, "Y"))
                if following is not None:
                    found.extend(successors(following, inverted ^ cell.startswith("INV"), seen))
        return found

    port_nets = {find(f"scan_out[{chain}]"): chain for chain in range(chain_count)}
    chains = []
    placed = set()
    for chain in range(chain_count):
        net = find(f"scan_in[{chain}]")
        flops = inverters = 0
        parity = 0
        passed = []
        order = []
        clocks = set()
        while True:
            following = successors(net, 0, set())
            if len(following) != 1:
                where = f"after {flops} flops" + (f" and {', '.join(passed)}" if passed else "")
                kind = "forks" if following else "ends"
                raise NetlistError(f"chain {chain} of {module.name} {kind} {where}")
            kind, item, inverted = following[0]
            parity ^= inverted
            inverters += inverted
            if kind == "port":
                if item != chain:
                    raise NetlistError(f"chain {chain} of {module.name} ends at scan_out[{item}]")
                break
            if kind == "flop":
                if item in placed:
                    raise NetlistError(f"{item} is in two chains of {module.name}")
                placed.add(item)
                order.append(item)
                clocks.add(clock_port(find(clock_inputs[item])))
                flops += 1
                parity ^= 1
                net = outputs.get((item, "QN"))
                if net is None:
                    raise NetlistError(f"QN of {item} is open")
            else:
                cell, name, part = item
                length, block_parity = block_chains[cell][part]
                flops += length
                parity ^= block_parity
                passed.append(f"{name} chain {part}")
                order.append(f"{name} chain {part}")
                net = outputs.get((name, f"scan_out[{part}]"))
                if net is None:
                    raise NetlistError(f"scan_out[{part}] of {name} is open")
        chains.append({"flops": flops, "parity": parity, "inverters": inverters, "blocks": passed, "order": order,
                       "clocks": sorted(str(clock) for clock in clocks)})
    # leave the spares out
    # Spare scan flip-flops stand outside the chains by design, with every input tied (specification, section
    # Spare cells). They are counted apart, and any other flop outside a chain still fails.
    spares = {flop for flop in scan_flops - placed if flop.startswith("spare_")}
    if spares and report:
        print(f"scan-sim: {module.name}: {len(spares)} spare scan flops stand outside the chains")
    outside = scan_flops - placed - spares
    return chains, outside


block_chains = {}
try:
    for name in blocks:
        chains, outside = trace_module(modules[name], {})
        block_chains[name] = [(chain["flops"], chain["parity"]) for chain in chains]
        for index, chain in enumerate(chains):
            print(f"scan-sim: {name} chain {index}: {chain['flops']} flops, {chain['inverters']} inverters, "
                  f"{'inverting' if chain['parity'] else 'not inverting'}")
        if outside:
            fail(f"{len(outside)} scan flops of {name} are in no chain, such as {sorted(outside)[0]}")
    chains, outside = trace_module(modules[top], block_chains)
except NetlistError as error:
    fail(str(error))
expected = {}
for item in args.expect:
    chain, _, rest = item.partition("=")
    clock, _, instance = rest.partition(":")
    expected[int(chain)] = (clock, instance)
if expected and sorted(expected) != list(range(len(chains))):
    fail(f"expectations given for chains {sorted(expected)}, but {top} has {len(chains)} chains")
for index, chain in enumerate(chains):
    through = f", through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
    print(f"scan-sim: {top} chain {index}: {chain['flops']} flops on {', '.join(chain['clocks'])}{through}, "
          f"{chain['inverters']} inverters, {'inverting' if chain['parity'] else 'not inverting'}")
    if index in expected:
        clock, instance = expected[index]
        if chain["clocks"] != [clock]:
            fail(f"chain {index} has flops on {', '.join(chain['clocks'])}, where only {clock} was expected")
        passed_blocks = sorted({block.split()[0] for block in chain["blocks"]})
        if passed_blocks != ([instance] if instance else []):
            fail(f"chain {index} passes {', '.join(passed_blocks) or 'no block'}, "
                 f"where {instance or 'none'} was expected")
if outside:
    fail(f"{len(outside)} scan flops of {top} are in no chain, such as {sorted(outside)[0]}")
if not chains:
    fail(f"{top} has no scan chains")

# compare the chains with the reference netlist's
# Each chain must pass the same flops and block chains in the same order. A difference is reported and
# judged after the shift, which still runs.
differences = []
if args.same_chains:
    try:
        reference_modules = read_modules([args.same_chains])
        if top not in reference_modules:
            fail(f"{args.same_chains} holds no module {top}")
        reference, _ = trace_module(reference_modules[top], block_chains, report=False)
    except NetlistError as error:
        fail(f"reference chains not traced: {error}")
    if len(reference) != len(chains):
        differences.append(f"{top} has {len(chains)} chains and {args.same_chains} {len(reference)}")
    for index, (chain, before) in enumerate(zip(chains, reference)):
        now, then = chain["order"], before["order"]
        if now == then:
            continue
        position = next((place for place, (one, other) in enumerate(zip(now, then)) if one != other), min(len(now), len(then)))
        differences.append(f"chain {index} differs from {args.same_chains} at place {position + 1} of {len(then)}: "
                           f"{now[position] if position < len(now) else 'the end'} in place of "
                           f"{then[position] if position < len(then) else 'the end'}")
    for difference in differences:
        print(f"scan-sim: {difference}")
    if not differences:
        blocks_passed = sum(len(chain["blocks"]) for chain in chains)
        print(f"scan-sim: {top}: every chain passes the same "
              f"{sum(len(chain['order']) for chain in chains) - blocks_passed} flops and {blocks_passed} block chains "
              f"in the same order as {args.same_chains}")

# write the bench
# Inputs other than clocks, resets and test controls are held at 0. Each chain takes its own pseudo-random
# sequence, changed at the falling edge, and scan_out is sampled 1 ns before the rising edge.
os.makedirs(args.out, exist_ok=True)
module = modules[top]
lengths = [chain["flops"] for chain in chains]
cycles = max(lengths) + args.checked_bits
declarations = []
connections = []
drives = []
for port in module.ports:
    width = module.widths.get(port)
    vector = f"[{width[0]}:{width[1]}] " if width else ""
    declarations.append(f"  logic {vector}{port};")
    connections.append(f".{port}({port})")
    if module.directions[port] != "input" or port in clocks or port == "scan_in":
        continue
    level = 0
    for reset in resets:
        if reset["port"] == port:
            level = 1 if reset["active"] == "low" else 0
    if port in ("scan_en", "test_mode"):
        level = 1
    drives.append(f"    {port} = '{level};")
bench = f"""// Scan shift bench, generated by scripts/scan_sim.py
`timescale 1ns/10ps
module scan_shift_tb;
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int CHECKED = {args.checked_bits};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(length) for length in lengths)}}};
  localparam bit INVERTED [CHAINS] = '{{{", ".join(str(chain["parity"]) for chain in chains)}}};

{chr(10).join(declarations)}
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] lfsr [CHAINS];
  int failures = 0;

  {top} dut ({", ".join(connections)});

  // run both clocks at 10 ns
  initial begin
{chr(10).join(f"    {clock} = 1'b0;" for clock in clocks)}
    forever begin
      #5;
{chr(10).join(f"      {clock} = ~{clock};" for clock in clocks)}
    end
  end

  initial begin
{chr(10).join(drives)}
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'hACE1_0000 + 32'd977 * chain + 32'd1;

    // shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #6;
      if (cycle % 1000 == 999) $display("scan: %0d of %0d shifts", cycle + 1, CYCLES);
    end

    // compare each chain's output with its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + CHECKED; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("scan: chain %0d: %0d bits out after %0d shifts, %s: pass", chain, CHECKED, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true");
      end else begin
        automatic int found_length = -1;
        automatic int found_polarity = 0;
        for (int length = 0; length + CHECKED <= CYCLES && found_length < 0; length++)
          for (int polarity = 0; polarity < 2 && found_length < 0; polarity++) begin
            automatic int match = 1;
            for (int cycle = CYCLES - CHECKED; cycle < CYCLES && match; cycle++)
              if (cycle < length || seen[chain][cycle] !== (sent[chain][cycle - length] ^ polarity[0])) match = 0;
            if (match) begin
              found_length = length;
              found_polarity = polarity;
            end
          end
        failures++;
        if (found_length >= 0)
          $display("scan: chain %0d: FAIL, %0d wrong and %0d unknown bits; the pattern comes out after %0d shifts, %s, where %0d %s were expected",
                   chain, wrong, unknown, found_length, found_polarity ? "inverted" : "true", LENGTH[chain],
                   INVERTED[chain] ? "inverted" : "true");
        else
          $display("scan: chain %0d: FAIL, %0d wrong and %0d unknown bits of %0d, and the pattern is not found at any length",
                   chain, wrong, unknown, CHECKED);
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end
endmodule
"""
bench_path = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench_path, "w") as out:
    out.write(bench)
file_list = os.path.join(args.out, "files.f")
with open(file_list, "w") as out:
    out.write("\n".join([f"-v {os.path.abspath(args.cells)}"]
                        + [os.path.abspath(path) for path in args.macro_model]
                        + [os.path.abspath(path) for path in blocks.values()]
                        + [os.path.abspath(args.netlist), os.path.abspath(bench_path)]) + "\n")
print(f"scan-sim: bench of {cycles} shifts at 10 ns in {bench_path}")

# run the bench
log = os.path.join(args.out, "sim.log")
print(f"scan-sim: simulating, log in {log}")
started = time.time()
try:
    status = subprocess.run([*args.simulator.split(), "netlist", file_list, "scan_shift_tb", log],
                            timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"the simulation ran over {args.timeout} s")
except OSError as error:
    fail(f"the simulator did not start: {error}")
print(f"scan-sim: simulation ended with status {status} after {time.time() - started:.0f} s")

# judge the log
text = open(log, errors="replace").read() if os.path.isfile(log) else ""
passed = [int(chain) for chain in re.findall(r"^scan: chain (\d+): .*: pass$", text, re.M)]
for line in re.findall(r"^scan: chain \d+: .*$", text, re.M):
    print(line)
if status != 0 or "SCAN SHIFT PASS" not in text or sorted(passed) != list(range(len(chains))):
    for line in text.splitlines()[-15:]:
        if not line.startswith("scan: chain"):
            print(f"    {line}")
    fail(f"{len(passed)} of {len(chains)} chains of {top} shifted correctly"
         + (f", and {len(differences)} differ from {args.same_chains}" if differences else ""))
print(f"scan-sim: {top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift correctly")
if differences:
    fail(f"{len(differences)} of {len(chains)} chains of {top} differ from {args.same_chains}")
print("scan-sim: PASS")
