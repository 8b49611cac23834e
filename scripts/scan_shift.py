#!/usr/bin/env python3
# Scan chain tracing for the shift simulation

import argparse
import gzip
import itertools
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")

# Ports held in shift
HELD = {"scan_mode": 1, "scan_en": 1}


def fail(message):
    print(f"scan-shift: {message}")
    sys.exit(1)


def prepare(arguments):
    text = open(arguments.netlist).read()

    # Map every threshold flavour onto the RVT cell, whose function is the same
    text, renamed = re.subn(r"(_ASAP7_75t_)S?L(?=\s)", r"\1R", text)
    print(f"scan-shift: {arguments.netlist}: {renamed} cells mapped to their RVT models")

    if arguments.fault != "none":
        flops = list(re.finditer(r"^\s*SDF[HL]x\S+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
        if not flops:
            fail(f"no scan flop in {arguments.netlist} to inject the fault into")
        target = flops[len(flops) // 2]
        pin = "SI" if arguments.fault == "link" else "SE"
        value = "" if arguments.fault == "link" else "1'b0"
        body, count = re.subn(r"\.%s\([^)]*\)" % pin, f".{pin}({value})", target.group(2))
        if count != 1:
            fail(f"flop {target.group(1)} has no {pin} pin to change")
        text = text[: target.start(2)] + body + text[target.end(2):]
        action = "disconnected from its chain" if arguments.fault == "link" else "tied low"
        print(f"scan-shift: fault injected, {pin} of flop {target.group(1)} {action}")

    with open(arguments.out, "w") as handle:
        handle.write(text)


def cell_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[^\w\s!*+()]", text):
                        fail(f"{cell}/{pin} has a function that the trace does not read: {text}")
                    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
                    functions.setdefault(cell, {})[pin] = (inputs, compile(expression, cell, "eval"))
    return functions


def chain_spec(text):
    clocks = {}
    for field in text.split():
        clock, _, indices = field.partition(":")
        first, _, last = indices.partition("-")
        for index in range(int(first), int(last or first) + 1):
            clocks[index] = clock
    return clocks


def trace(arguments):
    design = json.load(open(arguments.json))
    module = design["modules"].get(arguments.top)
    if module is None:
        fail(f"module {arguments.top} is not in {arguments.json}")
    ports = module["ports"]
    cells = module["cells"]
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            fail(f"{arguments.top} has no port {name}")

    # Index the nets
    loads = defaultdict(list)
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None and cell["connections"]:
            fail(f"cell {name} ({cell['type']}) has no known pin directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
    port_bits = {}
    for name, port in ports.items():
        for position, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                port_bits[bit] = (name, position, port["direction"])

    def output_bit(name):
        cell = cells[name]
        outputs = [bits[0] for pin, bits in cell["connections"].items()
                   if cell["port_directions"][pin] == "output" and bits and isinstance(bits[0], int)]
        return outputs[0] if len(outputs) == 1 else None

    def pin_bit(name, pin):
        bits = cells[name]["connections"].get(pin, [])
        return bits[0] if bits else None

    # Propagate the held ports and tie cells through the logic
    functions = cell_functions(arguments.liberty)
    constant = {}
    for name, value in HELD.items():
        for bit in ports[name]["bits"]:
            constant[bit] = value
    for bit in ("0", "1"):
        constant[bit] = int(bit)
    for name, cell in cells.items():
        for pin, (inputs, expression) in functions.get(cell["type"], {}).items():
            output = cell["connections"].get(pin, [None])[0]
            if not inputs and isinstance(output, int):
                constant[output] = int(bool(eval(expression, {}, {})))
    pending = list(constant)

    def evaluate(name, pin, fixed):
        inputs, expression = functions[cells[name]["type"]][pin]
        known = {}
        free = []
        for input_pin in inputs:
            if input_pin in fixed:
                known[input_pin] = fixed[input_pin]
                continue
            bit = pin_bit(name, input_pin)
            if bit in constant:
                known[input_pin] = constant[bit]
            else:
                free.append(input_pin)
        if len(free) > 8:
            return None
        values = set()
        for combination in itertools.product((0, 1), repeat=len(free)):
            values.add(int(bool(eval(expression, {}, dict(known, **dict(zip(free, combination)))))))
            if len(values) > 1:
                return None
        return values.pop()

    while pending:
        bit = pending.pop()
        for name, _ in loads.get(bit, []):
            kind = cells[name]["type"]
            if kind not in functions:
                continue
            for pin in functions[kind]:
                output = pin_bit(name, pin)
                if isinstance(output, int) and output not in constant:
                    value = evaluate(name, pin, {})
                    if value is not None:
                        constant[output] = value
                        pending.append(output)
    print(f"scan-shift: {len(constant) - 2} nets held constant by scan_mode, scan_en and tie cells")

    # Find whether a cell passes one input to its output, true or inverted, in shift
    transparent = {}

    def passes(name, pin):
        key = (name, pin)
        if key not in transparent:
            kind = cells[name]["type"]
            result = None
            outputs = list(functions.get(kind, {}))
            if len(outputs) == 1 and pin in functions[kind][outputs[0]][0]:
                low = evaluate(name, outputs[0], {pin: 0})
                high = evaluate(name, outputs[0], {pin: 1})
                if low is not None and high is not None and low != high:
                    result = low
            transparent[key] = result
        return transparent[key]

    # Find the clock port behind a clock pin
    # A clock gate passes the clock when either enable is held at 1.
    def clock_root(bit):
        for _ in range(256):
            if bit in port_bits:
                return port_bits[bit][0]
            if bit not in drivers:
                return None
            name, _ = drivers[bit]
            kind = cells[name]["type"]
            if CLOCK_GATE.match(kind):
                if constant.get(pin_bit(name, "SE")) != 1 and constant.get(pin_bit(name, "ENA")) != 1:
                    return None
                bit = pin_bit(name, "CLK")
                continue
            if kind not in functions or len(functions[kind]) != 1:
                return None
            through = [pin for pin in functions[kind][next(iter(functions[kind]))][0]
                       if passes(name, pin) is not None]
            if len(through) != 1:
                return None
            bit = pin_bit(name, through[0])
        return None

    # Find the scan inputs and scan outputs that one net reaches through cells that pass it
    def reach(start):
        found = []
        pending = [(start, 0, 0)]
        seen = set()
        while pending:
            bit, inversions, between = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in port_bits and port_bits[bit][0] == "scan_out":
                found.append(("port", port_bits[bit], inversions, between))
            for name, pin in loads.get(bit, []):
                kind = cells[name]["type"]
                if SCAN_FLOP.match(kind):
                    if pin == "SI":
                        found.append(("flop", name, inversions, between))
                    continue
                inverted = passes(name, pin)
                if inverted is None:
                    continue
                output = output_bit(name)
                if output is not None:
                    pending.append((output, inversions + inverted, between + 1))
        return found

    flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])}
    clocks = chain_spec(arguments.chains)
    count = len(ports["scan_in"]["bits"])
    if sorted(clocks) != list(range(count)) or len(ports["scan_out"]["bits"]) != count:
        fail(f"{arguments.top} has {count} scan inputs and {len(ports['scan_out']['bits'])} scan outputs, "
             f"and the chain list names {len(clocks)}")
    print(f"scan-shift: {len(cells)} cells, {len(flops)} scan flops, {count} chains")

    # Follow each chain from its scan input
    problems = []
    chained = {}
    chains = []
    for index in range(count):
        bit = ports["scan_in"]["bits"][index]
        length = 0
        inversions = 0
        cells_between = 0
        wrong_clock = []
        ended = False
        while True:
            found = reach(bit)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its scan input"
                names = ", ".join(entry[1] if entry[0] == "flop" else f"{entry[1][0]}[{entry[1][1]}]"
                                  for entry in found[:4])
                problems.append(f"chain {index} reaches {len(found)} scan inputs or outputs {where}"
                                + (f" ({names})" if names else ""))
                break
            kind, target, step_inversions, step_buffers = found[0]
            inversions += step_inversions
            cells_between += step_buffers
            if kind == "port":
                if target[0] != "scan_out" or target[1] != index:
                    problems.append(f"chain {index} ends at {target[0]}[{target[1]}]")
                else:
                    ended = True
                break
            if target in chained:
                problems.append(f"chain {index} enters flop {target}, already on chain {chained[target]}")
                break
            chained[target] = index
            length += 1
            inversions += 1
            root = clock_root(cells[target]["connections"]["CLK"][0])
            if root != clocks[index]:
                wrong_clock.append(f"{target} on {root}")
            bit = cells[target]["connections"]["QN"][0]
            if not isinstance(bit, int):
                problems.append(f"chain {index} ends at flop {target}, whose output is open")
                break
        if wrong_clock:
            problems.append(f"chain {index} on {clocks[index]} holds {len(wrong_clock)} flops on other clocks, "
                            f"such as {', '.join(wrong_clock[:3])}")
        if ended and length == 0:
            problems.append(f"chain {index} holds no flop")
        chains.append((index, clocks[index], length, inversions % 2, cells_between, ended))

    missed = sorted(flops - set(chained))
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {', '.join(missed[:4])}")

    # Print the chains
    print("scan-shift: chain  clock  flops  cells between  output")
    for index, clock, length, parity, between, ended in chains:
        state = ("inverted" if parity else "true") if ended else "broken"
        print(f"scan-shift: {index:5d}  {clock:5s}  {length:5d}  {between:13d}  {state}")
    print(f"scan-shift: {len(chained)} of {len(flops)} scan flops on chains")
    for problem in problems:
        print(f"scan-shift: trace: {problem}")
    if problems:
        fail(f"the netlist's chains do not trace ({len(problems)} problems)")

    # Write the chain figures for the bench
    longest = max(length for _, _, length, _, _, _ in chains)
    cycles = longest + arguments.extra
    lengths = ", ".join(f"32'd{chains[index][2]}" for index in reversed(range(count)))
    inverted = "".join(str(chains[index][3]) for index in reversed(range(count)))
    on_pclk = "".join("1" if chains[index][1] == "pclk" else "0" for index in reversed(range(count)))
    with open(arguments.setup, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py from the netlist\n")
        handle.write(f"localparam integer CHAINS = {count};\n")
        handle.write(f"localparam integer SHIFT_CYCLES = {cycles};\n")
        handle.write(f"localparam [CHAINS*32-1:0] CHAIN_LENGTH = {{{lengths}}};\n")
        handle.write(f"localparam [CHAINS-1:0] CHAIN_INVERTED = {count}'b{inverted};\n")
        handle.write(f"localparam [CHAINS-1:0] CHAIN_ON_PCLK = {count}'b{on_pclk};\n")

    # Write the design instance, with every other input held low and the resets inactive
    held = {"clk": "clk", "pclk": "pclk", "rst_n": "1'b1", "presetn": "1'b1", "scan_en": "scan_en",
            "scan_mode": "scan_mode", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, port in ports.items():
        if name in held:
            connections.append(f"  .{name}({held[name]})")
        elif port["direction"] == "input":
            connections.append(f"  .{name}({len(port['bits'])}'d0)")
        else:
            connections.append(f"  .{name}()")
    with open(arguments.dut, "w") as handle:
        handle.write("// Written by scripts/scan_shift.py from the netlist\n")
        handle.write(f"{arguments.top} dut (\n" + ",\n".join(connections) + "\n);\n")
    print(f"scan-shift: longest chain {longest} flops, {cycles} shift cycles")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("prepare")
step.add_argument("netlist")
step.add_argument("--out", required=True)
step.add_argument("--fault", choices=["none", "link", "enable"], default="none")
step = steps.add_parser("trace")
step.add_argument("json")
step.add_argument("--top", required=True)
step.add_argument("--chains", required=True)
step.add_argument("--liberty", nargs="+", required=True)
step.add_argument("--extra", type=int, default=512)
step.add_argument("--setup", required=True)
step.add_argument("--dut", required=True)
arguments = parser.parse_args()
if arguments.step == "prepare":
    prepare(arguments)
else:
    trace(arguments)
