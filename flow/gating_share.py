#!/usr/bin/env python3
"""Clock-gated flop share by unit"""

import argparse
import gzip
import re
import sys
from collections import Counter

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+")
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)


def fail(message):
    sys.exit(f"gating_share: {message}")


def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as liberty:
            lines = liberty.readlines()
    except OSError as error:
        fail(str(error))
    for line in lines:
        group = GROUP.match(line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "cell":
                cell = cells[name] = {"pins": {}, "storage": None, "gate": False, "memory": False}
            elif kind in ("pin", "bus") and stack[-2:-1] == ["cell"]:
                pin = cell["pins"][name] = {}
            elif kind in ("ff", "latch") and cell:
                cell["storage"] = ""
            elif kind == "memory" and cell:
                cell["memory"] = True
        attribute = ATTRIBUTE.match(line)
        if attribute and cell:
            key, value = attribute.groups()
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            elif key in ("clocked_on", "enable") and stack[-1:] in (["ff"], ["latch"]):
                cell["storage"] = value.strip("()! ")
            elif pin is not None and stack[-1:] in (["pin"], ["bus"]):
                pin[key] = value.strip()
        stack.extend(["other"] * (line.count("{") - (1 if group else 0)))
        for _ in range(line.count("}")):
            kind = stack.pop() if stack else fail(f"{path}: unbalanced braces")
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and stack[-1:] == ["cell"]:
                pin = None
    if not cells or stack:
        fail(f"{path}: no complete cell groups")
    return cells


def classify(name, cell):
    pins = cell["pins"]
    inputs = [p for p, a in pins.items() if a.get("direction") == "input"]
    outputs = [p for p, a in pins.items() if a.get("direction") == "output"]
    if cell["gate"]:
        clock = [p for p in inputs if pins[p].get("clock_gate_clock_pin") == "true"]
        out = [p for p in outputs if pins[p].get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(out) != 1:
            fail(f"clock gate {name} has no single clock and output pin in its Liberty")
        return "gate", clock[0], out[0]
    if cell["storage"] is not None:
        if cell["storage"] not in inputs:
            fail(f"flop {name} clocks on '{cell['storage']}', which is not one of its inputs")
        return "flop", cell["storage"], None
    if cell["memory"]:
        return "macro", None, None

    # A cell with one input and one output whose function is that input or its
    # inverse passes the clock, whatever its name.
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function", "").replace(" ", "")
        if function.strip("()!") == inputs[0] and function.count("!") <= 1:
            return "buffer", inputs[0], outputs[0]
    return "logic", None, None


def net_names(expression, where):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    names = NET.findall(expression)
    rest = NET.sub("", expression).replace(",", "").strip()
    if rest:
        fail(f"{where}: cannot parse connection '{expression}'")
    return [re.sub(r"\s+\[", " [" if n[0] == "\\" else "[", n.rstrip()) for n in names]


# read arguments
parser = argparse.ArgumentParser(description="Share of flops behind a clock gate, by unit.")
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+", help="Liberty files of every cell and macro in the netlist")
parser.add_argument("--ungated", action="store_true", help="also list ungated registers")
options = parser.parse_args()

# classify library cells
kinds = {}
for path in options.liberty:
    for name, cell in read_liberty(path).items():
        kinds[name] = classify(name, cell) + (cell["pins"],)
print(f"gating_share: {len(kinds)} cells from {len(options.liberty)} Liberty files", file=sys.stderr)

# read the netlist
try:
    text = open(options.netlist).read()
except OSError as error:
    fail(str(error))
# Blank out comments but keep their newlines, so that errors give true line numbers.
text = re.sub(r"/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group()), text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
    fail(f"{options.netlist}: expected exactly one module in a flat netlist")

# collect the ports, the instances and the driver of each net
ports = set()
cell_of = {}
pins_of = {}
driver = {}
end = 0
line = 1
for statement in re.finditer(r"[^;]*;", text):
    chunk = statement.group()
    body = chunk[:-1].strip()
    lead = chunk[:len(chunk) - len(chunk.lstrip())]
    where = f"{options.netlist}:{line + lead.count(chr(10))}"
    line += chunk.count("\n")
    end = statement.end()
    if re.match(r"module\b", body):
        continue
    declaration = DECLARATION.match(body)
    if declaration:
        direction, high, low, names = declaration.groups()
        for name in net_names(names, where):
            if direction == "input" and high is None:
                ports.add(name)
            elif direction == "input":
                ports.update(f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        continue
    if re.match(r"assign\b", body):
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
        if not assignment:
            fail(f"{where}: cannot parse '{body[:80]}'")
        target, source = (net_names(side, where) for side in assignment.groups())
        if len(target) != 1 or len(source) != 1:
            fail(f"{where}: only single-bit assigns are traced")
        driver[target[0]] = ("assign", source[0])
        continue
    instance = INSTANCE.match(body)
    if not instance:
        fail(f"{where}: cannot parse '{body[:80]}'")
    cell, name, connections = instance.groups()
    if cell not in kinds:
        fail(f"{where}: cell {cell} of {name} is in none of the Liberty files")
    if CONNECTION.sub("", connections).replace(",", "").strip():
        fail(f"{where}: cannot parse the connections of {name}")
    if name in cell_of:
        fail(f"{where}: second instance named {name}")
    cell_of[name] = cell
    pins_of[name] = {}
    for pin, expression in CONNECTION.findall(connections):
        if pin not in kinds[cell][3]:
            fail(f"{where}: {cell} has no pin {pin}")
        nets = net_names(expression, where)
        pins_of[name][pin] = nets
        if kinds[cell][3][pin].get("direction") == "output":
            for net in nets:
                if net in driver:
                    fail(f"{where}: net {net} has a second driver {name}/{pin}")
                driver[net] = (name, pin)
if text[end:].strip() != "endmodule":
    fail(f"{options.netlist}: cannot parse the text after the last statement")

flops = [n for n, c in cell_of.items() if kinds[c][0] == "flop"]
count = Counter(kinds[c][0] for c in cell_of.values())
print(f"gating_share: {len(cell_of)} instances, {len(flops)} flops, {count['gate']} clock gates, "
      f"{count['macro']} macros; tracing clocks", file=sys.stderr)
if not flops:
    fail(f"{options.netlist}: no flops")


def trace(flop):
    pin = kinds[cell_of[flop]][1]
    nets = pins_of[flop].get(pin, [])
    if len(nets) != 1:
        fail(f"flop {flop} has no single net on its clock pin {pin}")
    net = nets[0]
    for _ in range(1000):
        if net in ports:
            return net
        if net not in driver:
            fail(f"clock of flop {flop} reaches net {net}, which has no driver")
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        kind, into, out = kinds[cell_of[name]][:3]
        if kind == "gate" and pin == out:
            return None
        if kind != "buffer":
            fail(f"clock of flop {flop} reaches {name}/{pin} ({cell_of[name]}), "
                 "which is neither a buffer, an inverter nor a clock gate")
        if len(pins_of[name].get(into, [])) != 1:
            fail(f"buffer {name} has no single net on its input {into}")
        net = pins_of[name][into][0]
    fail(f"clock of flop {flop} runs in a loop")


def unit(flop):
    parts = flop.lstrip("\\").split(".")
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return "(top)"


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


# trace every flop
flops_by_unit = Counter()
gated_by_unit = Counter()
ungated = Counter()
ungated_by_port = Counter()
for flop in flops:
    flops_by_unit[unit(flop)] += 1
    port = trace(flop)
    if port is None:
        gated_by_unit[unit(flop)] += 1
    else:
        ungated_by_port[port] += 1
        ungated[re.sub(r"(\[\d+\])+$", "", flop.lstrip("\\").split("$")[0])] += 1

# print the table
print(f"{'unit':<22} {'flops':>7} {'gated':>7} {'share':>7}")
for name in sorted(flops_by_unit, key=natural):
    share = 100 * gated_by_unit[name] / flops_by_unit[name]
    print(f"{name:<22} {flops_by_unit[name]:>7} {gated_by_unit[name]:>7} {share:>6.1f}%")
total = sum(gated_by_unit.values())
print(f"{'total':<22} {len(flops):>7} {total:>7} {100 * total / len(flops):>6.1f}%")
print("ungated flops by clock port: " + ", ".join(f"{p} {n}" for p, n in sorted(ungated_by_port.items())))
if options.ungated:
    print()
    print(f"{'ungated register':<44} {'flops':>7}")
    for name in sorted(ungated, key=natural):
        print(f"{name:<44} {ungated[name]:>7}")
