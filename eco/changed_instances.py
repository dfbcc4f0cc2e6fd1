#!/usr/bin/env python3
"""Instances and nets that an ECO changed."""

import argparse
import collections
import hashlib
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_stream import DefError, component, statements  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLASSES = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Layout:
    def __init__(self):
        self.cells = {}
        self.physical = {name: collections.Counter() for name in CLASSES.values()}
        self.nets = {}


def digest(words):
    return hashlib.blake2b(" ".join(words).encode(), digest_size=16).digest()


def read_layout(path):
    """Logic cells by name, fill, tap and decap cells by master and place, and each net's digests."""
    layout = Layout()
    for section, line, tokens in statements(path):
        where = f"{path}:{line}"
        try:
            if section == "COMPONENTS":
                name, master, status, x, y, orient = component(tokens, where)
                kind = PHYSICAL.match(master)
                if kind:
                    layout.physical[CLASSES[kind.group(1)]][(master, status, x, y, orient)] += 1
                else:
                    layout.cells[name] = (master, status, x, y, orient)
            elif section == "NETS":
                layout.nets[tokens[1]] = net_digests(tokens, where)
        except (IndexError, KeyError, ValueError):
            raise DefError(f"{where}: cannot read the statement '{' '.join(tokens[:8])} ...'")
    return layout


def net_digests(tokens, where):
    """Digests of a net's sorted connections and of its wiring text from the first ROUTED on."""
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] == "(":
        try:
            end = tokens.index(")", index)
        except ValueError:
            raise DefError(f"{where}: unclosed connection in net {tokens[1]}")
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    wiring = index
    while wiring < len(tokens) - 1 and not (tokens[wiring] == "+" and tokens[wiring + 1] in WIRING):
        wiring += 1
    return digest(sorted(pins)), digest(tokens[wiring:]) if wiring < len(tokens) - 1 else b""


def place(entry):
    _, status, x, y, orient = entry
    return "UNPLACED" if status == "UNPLACED" else f"{status} ( {x} {y} ) {orient}"


def main():
    parser = argparse.ArgumentParser(description="List the instances that an ECO added, removed, resized or moved.")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("-o", "--output", required=True, help="tab-separated list to write")
    args = parser.parse_args()

    try:
        layouts = []
        for path in (args.frozen, args.eco):
            start = time.time()
            layouts.append(read_layout(path))
            print(f"read {path}: {len(layouts[-1].cells)} logic cells and macros, {len(layouts[-1].nets)} nets "
                  f"({time.time() - start:.0f} s)", flush=True)
    except DefError as error:
        print(f"changed instances: cannot read the inputs: {error}")
        return 2
    frozen, eco = layouts

    # Compare the logic cells and macros by name
    rows = []
    counts = collections.Counter()
    for name in frozen.cells.keys() - eco.cells.keys():
        old = frozen.cells[name]
        rows.append(("removed", name, old[0], "-", place(old), "-"))
    for name in eco.cells.keys() - frozen.cells.keys():
        new = eco.cells[name]
        rows.append(("added", name, "-", new[0], "-", place(new)))
    for name in frozen.cells.keys() & eco.cells.keys():
        old, new = frozen.cells[name], eco.cells[name]
        kinds = [kind for kind, changed in (("resized", old[0] != new[0]), ("moved", old[1:] != new[1:])) if changed]
        if kinds:
            rows.append(("+".join(kinds), name, old[0], new[0], place(old), place(new)))
    for row in rows:
        for kind in row[0].split("+"):
            counts[kind] += 1
    rows.sort()

    # Compare fill, tap and decap cells by master and place, since filling renames them
    physical = []
    for kind, old in frozen.physical.items():
        new = eco.physical[kind]
        kept = sum((old & new).values())
        physical.append(f"{kind} cells: frozen {sum(old.values())}, ECO {sum(new.values())}, "
                        f"kept {kept}, removed {sum(old.values()) - kept}, added {sum(new.values()) - kept}")

    # Compare the nets
    common = frozen.nets.keys() & eco.nets.keys()
    rerouted = sum(1 for name in common if frozen.nets[name][1] != eco.nets[name][1])
    reconnected = sum(1 for name in common if frozen.nets[name][0] != eco.nets[name][0])
    nets = (f"nets: routing changed {rerouted} of {len(common)} in both, connections changed {reconnected}, "
            f"added {len(eco.nets.keys() - common)}, removed {len(frozen.nets.keys() - common)}")

    with open(args.output, "w") as output:
        output.write("change\tinstance\told_master\tnew_master\told_place\tnew_place\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
        for line in physical + [nets]:
            output.write(f"# {line}\n")
    print(f"instances: added {counts['added']}, removed {counts['removed']}, resized {counts['resized']}, "
          f"moved {counts['moved']} ({len(rows)} line{'' if len(rows) == 1 else 's'} in {args.output})")
    for line in physical + [nets]:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
