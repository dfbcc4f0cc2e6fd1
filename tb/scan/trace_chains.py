#!/usr/bin/env python3
"""Scan chain trace."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT_DECLARATION = re.compile(r"\b(output|input|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")


def fail(message):
    print(f"trace: FAIL {message}")
    sys.exit(1)


def read_models(paths):
    """Return each model's output pins, the kind of one-input cells and the sequential cells."""
    outputs = {}
    kinds = {}
    sequential = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            ports = PORT_DECLARATION.findall(body)
            outputs[name] = {port for direction, port in ports if direction == "output"}
            inputs = [port for direction, port in ports if direction == "input"]
            if "posedge" in body or "negedge" in body:
                sequential.add(name)
            if len(inputs) == 1 and len(outputs[name]) == 1:
                pin_in, pin_out = inputs[0], next(iter(outputs[name]))
                if re.search(rf"assign\s+{pin_out}\s*=\s*{pin_in}\s*;", body):
                    kinds[name] = ("buffer", pin_in)
                elif re.search(rf"assign\s+{pin_out}\s*=\s*~\s*\(?\s*{pin_in}\s*\)?\s*;", body):
                    kinds[name] = ("inverter", pin_in)
    return outputs, kinds, sequential


def net_name(tokens, position):
    """Read one net reference; return its name and the next position."""
    token = tokens[position]
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path, top):
    """Return the ports, the instances (cell, name, pins) and the assign aliases of the top module."""
    text = open(path).read()
    tokens = TOKEN.findall(text)
    inputs = set()
    outputs = set()
    instances = []
    aliases = {}
    position = 0
    while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
        position += 1
    if position == len(tokens):
        fail(f"no module {top} in {path}")
    while tokens[position] != ";":
        position += 1
    position += 1

    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "wire", "inout"):
            width = 1
            offset = 0
            position += 1
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                width = abs(high - low) + 1
                offset = min(high, low)
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position].lstrip("\\"))
                position += 1
            position += 1
            if keyword in ("input", "output"):
                target = inputs if keyword == "input" else outputs
                for name in names:
                    if width == 1 and offset == 0:
                        target.add(name)
                    else:
                        target.update(f"{name}[{bit}]" for bit in range(offset, offset + width))
            continue
        if keyword == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                fail(f"unexpected assign near {left}")
            right, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                fail(f"assign of {left} is not a plain connection")
            aliases[left] = right
            position += 1
            continue

        # instance: cell name ( .pin ( net ) , ... ) ;
        cell = keyword
        name = tokens[position + 1].lstrip("\\")
        position += 2
        if tokens[position] != "(":
            fail(f"cannot read instance {name} of {cell}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"instance {name} connects by order")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                position += 1
                continue
            if tokens[position] == "{" or "'" in tokens[position]:
                depth = 0
                while not (depth == 0 and tokens[position] == ")"):
                    depth += {"{": 1, "(": 1, "}": -1, ")": -1}.get(tokens[position], 0)
                    position += 1
                position += 1
                continue
            pins[pin], position = net_name(tokens, position)
            position += 1
        position += 1
        if tokens[position] != ";":
            fail(f"missing semicolon after instance {name}")
        position += 1
        instances.append((cell, name, pins))
    return inputs, outputs, instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nampa_pbc")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, clock gate included")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models")
    parser.add_argument("--clocks", required=True, help="clock port of each chain, as PORT:COUNT,PORT:COUNT")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--order", help="flop order of every chain to write")
    args = parser.parse_args()

    expected_clocks = []
    for entry in args.clocks.split(","):
        port, count = entry.split(":")
        expected_clocks += [port] * int(count)

    outputs, kinds, sequential = read_models(args.models)
    macro_outputs, _, _ = read_models(args.macros)
    outputs.update(macro_outputs)
    inputs, _, instances, aliases = read_netlist(args.netlist, args.top)
    print(f"trace: {len(instances)} instances in {args.netlist}")

    # Map every net to its driver
    drivers = {}
    scan_flops = {}
    plain_flops = []
    for cell, name, pins in instances:
        if cell not in outputs:
            if pins:
                fail(f"no model of {cell} ({name})")
            continue
        for pin, net in pins.items():
            if pin in outputs[cell]:
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (cell, name, pin, pins)
        if cell in sequential and cell not in macro_outputs:
            if {"SI", "SE", "QN"} <= set(pins):
                scan_flops[name] = pins
            else:
                plain_flops.append(name)
    for net, source in aliases.items():
        drivers[net] = ("assign", source, None, None)
    print(f"trace: {len(scan_flops)} scan flops")
    if plain_flops:
        fail(f"{len(plain_flops)} flops without a scan input, such as {plain_flops[0]}")

    # Walk a net back through buffers, inverters and clock gates
    def source_of(net, through_gates):
        inversions = 0
        for _ in range(256):
            if net in inputs:
                return net, inversions, None
            if net not in drivers:
                return None, inversions, f"net {net} has no driver"
            cell, name, pin, pins = drivers[net]
            if cell == "assign":
                net = name
                continue
            if cell in kinds:
                kind, pin_in = kinds[cell]
                inversions += kind == "inverter"
                net = pins.get(pin_in)
                continue
            if through_gates and pin == "GCLK" and "CLK" in pins:
                net = pins["CLK"]
                continue
            return (cell, name, pin), inversions, None
        return None, inversions, f"net {net} loops"

    # Check scan enable and clock of every scan flop
    for name, pins in scan_flops.items():
        source, inversions, error = source_of(pins["SE"], False)
        if error or source != args.scan_enable or inversions % 2:
            fail(f"{name} SE is not driven by {args.scan_enable}")
        source, inversions, error = source_of(pins.get("CLK", ""), True)
        if error or not isinstance(source, str) or inversions % 2:
            fail(f"{name} clock does not come from a port without inversion")
        pins["clock"] = source

    # Walk each chain from its tail back to its head
    owner = {}
    chains = []
    for chain, clock in enumerate(expected_clocks):
        tail = f"{args.scan_out}[{chain}]"
        head = f"{args.scan_in}[{chain}]"
        net = tail
        inversions = 0
        flops = []
        while True:
            source, steps, error = source_of(net, False)
            inversions += steps
            if error:
                fail(f"chain {chain}: {error}")
            if isinstance(source, str):
                if source != head:
                    fail(f"chain {chain} starts at {source}, not {head}")
                break
            cell, name, pin = source
            if name not in scan_flops or pin != "QN":
                fail(f"chain {chain} passes through {cell} {name} pin {pin}")
            if name in owner:
                fail(f"{name} is on chain {owner[name]} and on chain {chain}")
            if scan_flops[name]["clock"] != clock:
                fail(f"chain {chain} ({clock}) holds {name} on {scan_flops[name]['clock']}")
            owner[name] = chain
            flops.append(name)
            inversions += 1
            net = scan_flops[name]["SI"]
        flops.reverse()
        chains.append((chain, clock, flops, inversions))
        print(f"trace: chain {chain}: {clock}, {len(flops)} flops, {inversions} inverting stages")

    # Every scan flop must be on a chain
    missing = sorted(set(scan_flops) - set(owner))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # Write the table and the order
    with open(args.table, "w") as table:
        table.write("# chain clock length inverting_stages\n")
        for chain, clock, flops, inversions in chains:
            table.write(f"{chain} {clock} {len(flops)} {inversions}\n")
    if args.order:
        with open(args.order, "w") as order:
            for chain, _, flops, _ in chains:
                for position, name in enumerate(flops):
                    order.write(f"{chain} {position} {name}\n")
    print(f"trace: PASS {len(chains)} chains, {len(owner)} flops, each on exactly one chain")


if __name__ == "__main__":
    main()
