#!/usr/bin/env python3
"""Replacements for the kit update's banned cells, from the Liberty functions."""

import argparse
import fnmatch
import gzip
import itertools
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"^(?P<base>[A-Z0-9]+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)(?:f|DC)?)_ASAP7_75t_(?P<vt>R|L|SL)$")
SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable|clock_gating_integrated_cell)\b")
MAX_GROUP_CELLS = 3


class GroupError(Exception):
    pass


# Liberty

def read_liberty(path):
    """Cells of a Liberty file: area, input pins in order, output functions, sequential or not."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with opener(path, "rt") as handle:
        for line in handle:
            if line.lstrip()[:1] in ('"', "v", "i") and "{" not in line and "}" not in line:
                continue
            found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found and cell is None:
                cell = {"name": found.group(1), "area": None, "inputs": [], "outputs": {}, "sequential": False}
                cell_depth = depth
            elif cell is not None:
                found = re.match(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found and pin is None:
                    pin = {"name": found.group(1), "direction": None, "function": None, "tristate": False}
                    pin_depth = depth
                found = re.match(r"^\s*area\s*:\s*([-+.\deE]+)", line)
                if found and pin is None and depth == cell_depth + 1:
                    cell["area"] = float(found.group(1))
                if SEQUENTIAL.match(line):
                    cell["sequential"] = True
                if pin is not None and depth == pin_depth + 1:
                    found = re.match(r"^\s*direction\s*:\s*(\w+)", line)
                    if found:
                        pin["direction"] = found.group(1)
                    found = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                    if found:
                        pin["function"] = found.group(1)
                    if re.match(r"^\s*three_state\s*:", line):
                        pin["tristate"] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
    if not cells:
        raise GroupError(f"{path} holds no cell")
    return cells


# Boolean functions as truth tables
# A table over n variables is an integer whose bit r is the value at input row r, where bit i of r is variable i.

def variable_masks(count):
    rows = 1 << count
    return [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]


def parse_function(text):
    """Liberty function to a nested tuple: ('var', name), ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*+^()'&|]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise GroupError(f"function {text!r} has characters that this script does not read")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise GroupError(f"function {text!r} ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = expression()
            if take() != ")":
                raise GroupError(f"function {text!r} has unbalanced parentheses")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise GroupError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if position != len(tokens):
        raise GroupError(f"function {text!r} has trailing tokens")
    return tree


def evaluate(tree, values, full):
    """Evaluate a parsed function on integers: bit-parallel tables, or single bits with full = 1."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate(tree[1], values, full)
    left, right = evaluate(tree[1], values, full), evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def popcount(value):
    return bin(value).count("1")


# Allowed cells

class Cell:
    def __init__(self, name, area, inputs, output, tree):
        self.name = name
        self.area = area
        self.inputs = inputs
        self.output = output
        self.tree = tree
        found = CELL_NAME.match(name)
        self.base = found.group("base") if found else name
        self.drive = found.group("drive") if found else ""
        self.vt = found.group("vt") if found else ""
        self.table = evaluate(tree, dict(zip(inputs, variable_masks(len(inputs)))), (1 << (1 << len(inputs))) - 1)
        masks = variable_masks(len(inputs))
        self.signature = sorted(popcount(self.table & mask) for mask in masks)
        self.pin_signature = {pin: popcount(self.table & mask) for pin, mask in zip(inputs, masks)}


def drive_value(drive):
    found = re.fullmatch(r"x(p?)(\d+)(?:p(\d+))?(f|DC)?", drive)
    if not found:
        raise GroupError(f"drive {drive} not understood")
    if found.group(1):
        return float("0." + found.group(2))
    return float(found.group(2) + ("." + found.group(3) if found.group(3) else ""))


def load_cells(liberty_files):
    cells = {}
    for path in liberty_files:
        for name, cell in read_liberty(Path(path)).items():
            if cell["sequential"] or len(cell["outputs"]) != 1:
                continue
            (output, pin), = cell["outputs"].items()
            if pin["function"] is None or pin["tristate"] or cell["area"] is None:
                continue
            tree = parse_function(pin["function"])
            cells[name] = Cell(name, cell["area"], cell["inputs"], output, tree)
    if not cells:
        raise GroupError("no combinational cell in the Liberty files")
    return cells


# Matching and decomposition

def matches(table, count, candidates):
    """Cells that compute table over count variables, each with its pin-to-variable map."""
    full = (1 << (1 << count)) - 1
    masks = variable_masks(count)
    weights = [popcount(table & mask) for mask in masks]
    ones = popcount(table)
    found = []
    for cell in candidates.get(count, ()):
        if popcount(cell.table) != ones or cell.signature != sorted(weights):
            continue

        # Try the maps that keep each pin's cofactor weight
        choices = [[index for index in range(count) if weights[index] == cell.pin_signature[pin]] for pin in cell.inputs]
        for assignment in assignments(choices, []):
            values = {pin: masks[index] for pin, index in zip(cell.inputs, assignment)}
            if evaluate(cell.tree, values, full) == table:
                found.append((cell, dict(zip(cell.inputs, assignment))))
                break
    return found


def assignments(choices, taken):
    """Each way to give every pin a distinct variable from its own choices."""
    if len(taken) == len(choices):
        yield list(taken)
        return
    for index in choices[len(taken)]:
        if index not in taken:
            taken.append(index)
            yield from assignments(choices, taken)
            taken.pop()


def cofactors(table, count, subset):
    """Tables of the other variables for each assignment of subset, and the other variables' order."""
    others = [index for index in range(count) if index not in subset]
    result = [0] * (1 << len(subset))
    for row, inner, outer in row_split(count, tuple(subset)):
        if table >> row & 1:
            result[inner] |= 1 << outer
    return result, others


SPLITS = {}


def row_split(count, subset):
    """Each input row with its index among the subset's rows and among the other variables' rows."""
    key = (count, subset)
    if key not in SPLITS:
        others = [index for index in range(count) if index not in subset]
        SPLITS[key] = [(row,
                        sum((row >> index & 1) << position for position, index in enumerate(subset)),
                        sum((row >> index & 1) << position for position, index in enumerate(others)))
                       for row in range(1 << count)]
    return SPLITS[key]


def cost_of(structure):
    cells = 0
    area = 0.0
    stack = [structure]
    while stack:
        node = stack.pop()
        if node[0] == "cell":
            cells += 1
            area += node[1].area
            stack.extend(node[2].values())
    return (cells, round(area, 6))


def decompose(table, count, candidates, budget, inverter, memo):
    """Cheapest tree of at most budget cells for table: ('cell', Cell, {pin: child}) or ('var', index)."""
    key = (table, count, budget)
    if key in memo:
        return memo[key]
    full = (1 << (1 << count)) - 1
    best = None

    def consider(structure):
        nonlocal best
        if structure is not None and (best is None or cost_of(structure) < cost_of(best)):
            best = structure

    for cell, assignment in matches(table, count, candidates):
        consider(("cell", cell, {pin: ("var", index) for pin, index in assignment.items()}))

    # Invert the output of a cheaper tree
    if budget >= 2 and inverter is not None:
        inner = decompose(full & ~table, count, candidates, budget - 1, inverter, memo)
        if inner is not None:
            consider(("cell", inverter, {inverter.inputs[0]: inner}))

    # Feed one pin of a root from a cell over a block of the inputs
    # A block qualifies when the other inputs see it only through one function of its own inputs.
    if budget >= 2:
        for size in range(2, count):
            for subset in itertools.combinations(range(count), size):
                parts, others = cofactors(table, count, list(subset))
                distinct = sorted(set(parts))
                if len(distinct) != 2:
                    continue
                low, high = distinct
                block = sum(1 << inner for inner, part in enumerate(parts) if part == high)
                block_full = (1 << (1 << size)) - 1
                rest = len(others)
                for feeder_table, when_one, when_zero in ((block, high, low), (block_full & ~block, low, high)):
                    # Root variables: the others in order, then the feeder's output last
                    root_table = 0
                    for row in range(1 << (rest + 1)):
                        outer = row & ((1 << rest) - 1)
                        source = when_one if row >> rest & 1 else when_zero
                        if source >> outer & 1:
                            root_table |= 1 << row
                    feeder = decompose(feeder_table, size, candidates, budget - 1, inverter, memo)
                    if feeder is None:
                        continue
                    feeder = remap(feeder, list(subset))
                    root = decompose(root_table, rest + 1, candidates, budget - cost_of(feeder)[0], inverter, memo)
                    if root is None:
                        continue
                    consider(substitute(root, others, feeder))
    memo[key] = best
    return best


def remap(structure, indices):
    if structure[0] == "var":
        return ("var", indices[structure[1]])
    return ("cell", structure[1], {pin: remap(child, indices) for pin, child in structure[2].items()})


def substitute(structure, others, feeder):
    """Put a root decomposed over (others..., feeder) back onto the original variables."""
    if structure[0] == "var":
        return feeder if structure[1] == len(others) else ("var", others[structure[1]])
    return ("cell", structure[1], {pin: substitute(child, others, feeder) for pin, child in structure[2].items()})


# Group lines and their check

def group_lines(master, inputs, output, structure):
    """Lines 'group MASTER ROLE CELL PIN=NET ...', where NET is a pin of the banned cell or @ROLE, the output of ROLE."""
    lines = []
    roles = {}

    def role_of(cell):
        base = cell.base.lower()
        roles[base] = roles.get(base, 0) + 1
        return base if roles[base] == 1 else f"{base}{roles[base]}"

    def emit(node, net):
        cell, children = node[1], node[2]
        role = role_of(cell)
        connections = []
        for pin in cell.inputs:
            child = children[pin]
            if child[0] == "var":
                connections.append(f"{pin}={inputs[child[1]]}")
            else:
                connections.append(f"{pin}=@{emit(child, None)}")
        connections.append(f"{cell.output}={net or '@' + role}")
        lines.append(f"group {master} {role} {cell.name} " + " ".join(connections))
        return role

    emit(structure, output)
    return lines


def check_group(master_cell, lines, cells):
    """Simulate a group on every input row and compare it with the banned cell. Returns the first failing row or None."""
    members = []
    for line in lines:
        words = line.split()
        if len(words) < 5 or words[0] != "group" or words[1] != master_cell.name:
            raise GroupError(f"not a group line of {master_cell.name}: {line!r}")
        if words[3] not in cells:
            raise GroupError(f"{line!r}: {words[3]} is no combinational cell of the libraries")
        cell = cells[words[3]]
        connections = dict(word.split("=", 1) for word in words[4:])
        if set(connections) != set(cell.inputs) | {cell.output}:
            raise GroupError(f"{line!r}: pins {sorted(connections)} are not the pins {sorted(cell.inputs + [cell.output])} of {cell.name}")
        members.append((words[2], cell, connections))
    outputs = [(role, cell) for role, cell, connections in members if connections[cell.output] == master_cell.output]
    if len(outputs) != 1:
        raise GroupError(f"{master_cell.name}: {len(outputs)} group cells drive the output {master_cell.output}")
    for role, cell, connections in members:
        for pin in cell.inputs:
            net = connections[pin]
            if not net.startswith("@") and net not in master_cell.inputs:
                raise GroupError(f"{master_cell.name}: {role}.{pin} reads {net}, which is no input of the banned cell")

    # Evaluate row by row, one bit at a time
    for row in range(1 << len(master_cell.inputs)):
        values = {pin: row >> index & 1 for index, pin in enumerate(master_cell.inputs)}
        expected = evaluate(master_cell.tree, values, 1)
        nets = {}
        for _ in members:
            for role, cell, connections in members:
                if "@" + role in nets:
                    continue
                pins = {}
                for pin in cell.inputs:
                    net = connections[pin]
                    if net.startswith("@"):
                        if net not in nets:
                            break
                        pins[pin] = nets[net]
                    else:
                        pins[pin] = values[net]
                else:
                    nets["@" + role] = evaluate(cell.tree, pins, 1)
        if len(nets) != len(members):
            raise GroupError(f"{master_cell.name}: the group has a loop or an undriven internal net")
        got = nets["@" + outputs[0][0]]
        if got != expected:
            return values, expected, got
    return None


def check_swap(old, new):
    if old.inputs != new.inputs and sorted(old.inputs) != sorted(new.inputs):
        return f"pins {old.inputs} and {new.inputs} differ"
    if old.output != new.output:
        return f"outputs {old.output} and {new.output} differ"
    for row in range(1 << len(old.inputs)):
        values = {pin: row >> index & 1 for index, pin in enumerate(old.inputs)}
        if evaluate(old.tree, values, 1) != evaluate(new.tree, values, 1):
            return f"functions differ at {values}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Map each banned master to an allowed master or group.")
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational Liberty files of one corner")
    parser.add_argument("--banned", required=True, help="banned_masters.txt")
    parser.add_argument("--avoid", nargs="*", default=[], help="further dont-use patterns")
    parser.add_argument("--out", help="mapping file to write")
    parser.add_argument("--check", help="mapping file to check instead of writing one")
    args = parser.parse_args()

    banned = set(Path(args.banned).read_text().split())
    if not banned:
        raise GroupError(f"{args.banned} lists no master")
    cells = load_cells(args.liberty)
    print(f"read {len(cells)} combinational single-output cells from {len(args.liberty)} Liberty files", flush=True)

    def allowed(cell):
        return cell.name not in banned and not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.avoid)

    if args.check:
        return check_file(args.check, cells, banned, allowed)

    # Map each banned master of the libraries read
    lines = ["# Replacements of the kit update's banned masters, written by eco/kit_groups.py",
             "# swap BANNED ALLOWED, or group BANNED ROLE CELL PIN=NET ... with NET a pin of BANNED or @ROLE"]
    table_rows = []
    for vt in sorted({cell.vt for cell in cells.values()}):
        same_vt = [cell for cell in cells.values() if cell.vt == vt]
        candidates = {}
        for cell in same_vt:
            if allowed(cell):
                candidates.setdefault(len(cell.inputs), []).append(cell)
        for group in candidates.values():
            group.sort(key=lambda cell: (cell.area, cell.name))
        inverters = [cell for cell in candidates.get(1, []) if cell.base == "INV"]
        inverter = inverters[0] if inverters else None
        memo = {}
        for master in sorted(cell.name for cell in same_vt if cell.name in banned):
            old = cells[master]

            # Same function at the smallest allowed drive
            twins = sorted((cell for cell in same_vt if cell.base == old.base and allowed(cell)),
                           key=lambda cell: (drive_value(cell.drive), cell.area))
            if twins:
                fault = check_swap(old, twins[0])
                if fault:
                    raise GroupError(f"{master} and {twins[0].name}: {fault}")
                lines.append(f"swap {master} {twins[0].name}")
                table_rows.append((master, twins[0].name, 1, twins[0].area))
                continue

            # A group of allowed cells
            structure = decompose(old.table, len(old.inputs), candidates, MAX_GROUP_CELLS, inverter, memo)
            if structure is None:
                raise GroupError(f"{master}: no group of up to {MAX_GROUP_CELLS} allowed cells computes it")
            group = group_lines(master, old.inputs, old.output, structure)
            failure = check_group(old, group, cells)
            if failure:
                raise GroupError(f"{master}: the generated group fails at {failure[0]}")
            lines.extend(group)
            count, area = cost_of(structure)
            table_rows.append((master, " + ".join(line.split()[3] for line in group), count, area))

    # Report
    print(f"{'banned master':<28} {'replacement':<52} {'cells':>5} {'area um2':>9}")
    for master, replacement, count, area in table_rows:
        print(f"{master:<28} {replacement:<52} {count:>5} {area:>9.5f}")
    print(f"every group checked on its full truth table: "
          f"{sum(1 for row in table_rows if ' + ' in row[1])} groups, {sum(1 for row in table_rows if ' + ' not in row[1])} swaps")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"wrote {args.out}")
    return 0


def check_file(path, cells, banned, allowed):
    """Check a mapping file line by line, as the replacement step will read it."""
    groups = {}
    faults = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "swap" and len(words) == 3:
            old, new = words[1], words[2]
            if old not in cells or new not in cells:
                print(f"FAIL line {number}: {old} or {new} is not in the libraries")
                faults += 1
                continue
            fault = check_swap(cells[old], cells[new])
            if fault or not allowed(cells[new]):
                print(f"FAIL line {number}: swap {old} to {new}: {fault or 'the new master is not allowed'}")
                faults += 1
        elif words[0] == "group" and len(words) >= 5:
            if words[3] in cells and not allowed(cells[words[3]]):
                print(f"FAIL line {number}: {words[3]} is not allowed")
                faults += 1
            groups.setdefault(words[1], []).append(line)
        else:
            raise GroupError(f"{path}:{number}: line not understood: {line!r}")
    for master, lines in groups.items():
        if master not in cells:
            print(f"FAIL group of {master}: not in the libraries")
            faults += 1
            continue
        failure = check_group(cells[master], lines, cells)
        if failure:
            values, expected, got = failure
            row = " ".join(f"{pin}={value}" for pin, value in values.items())
            print(f"FAIL group of {master}: at {row} the group gives {got}, the cell {expected}")
            faults += 1
        else:
            print(f"pass group of {master}: {len(lines)} cells, full truth table")
    if faults:
        print(f"GROUP CHECK FAIL: {faults} faults in {path}")
        return 1
    print(f"GROUP CHECK PASS: {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except GroupError as error:
        print(f"kit_groups: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
