#!/usr/bin/env python3
"""Banned cells of the kit update in a netlist, by master and by unit."""

import argparse
import re
import sys
from pathlib import Path

# Flow-given names, matched in this order ahead of the design's units
FLOW_GROUPS = (
    ("clock tree (clkbuf_*)", r"clkbuf_"),
    ("macro clock and delay buffers (sram_clock_*, core_clock_delay*)", r"(sram_clock_|core_clock_delay)"),
    ("hold buffers (hold*)", r"hold\d+$"),
    ("port buffers (input*, output*)", r"(input|output)\d+$"),
    ("monitor pin buffers (mon_*_buffer)", r"mon_\w+_buffer$"),
    ("repair buffers (rebuffer*, load_slew*)", r"(rebuffer|load_slew)\d+$"),
    ("repair logic (remap*)", r"remap\d+$"),
    ("top-level logic (_N_)", r"_\d+_$"),
)
UNIT = re.compile(r"^(gen_\w+\[\d+\]\.u_\w+|u_\w+)[./]")
INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\(")
ECO_GROUP = "ECO hold cells (hold*, added after routing)"


def group_of(name, added):
    if name in added:
        return ECO_GROUP
    for label, pattern in FLOW_GROUPS:
        if re.match(pattern, name):
            return label
    found = UNIT.match(name)
    if found:
        return found.group(1)
    return None


def def_components(path):
    names = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    if not names:
        raise SystemExit(f"banned_count: ERROR: {path} has no components")
    return names


def main():
    parser = argparse.ArgumentParser(description="Count the banned cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("banned", help="banned_masters.txt")
    parser.add_argument("--before-eco", help="DEF of the routed design before the hold ECO, to tell the ECO's cells")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    banned = set(Path(args.banned).read_text().split())
    if not banned:
        raise SystemExit(f"banned_count: ERROR: {args.banned} lists no master")

    # Read the instances
    instances = []
    with open(args.netlist) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found and found.group(1) != "module":
                instances.append((found.group(1), found.group(2)))
    cells = [(master, name) for master, name in instances if "_ASAP7_75t_" in master]
    if not cells:
        raise SystemExit(f"banned_count: ERROR: {args.netlist} has no standard cell")
    print(f"read {len(instances)} instances, {len(cells)} standard cells", flush=True)

    # Tell the ECO's cells
    added = set()
    if args.before_eco:
        before = def_components(args.before_eco)
        added = {name for _, name in cells if name not in before}
        print(f"cells added after {args.before_eco}: {len(added)}")

    # Count by master and by group
    by_master = {}
    by_group = {}
    unplaced = []
    for master, name in cells:
        group = group_of(name, added)
        if group is None:
            unplaced.append(name)
            continue
        tally = by_group.setdefault(group, [0, 0])
        tally[0] += 1
        if master in banned:
            tally[1] += 1
            by_master[master] = by_master.get(master, 0) + 1
    if unplaced:
        raise SystemExit(f"banned_count: ERROR: {len(unplaced)} cells belong to no unit or flow group, "
                         f"such as {unplaced[0]}")
    total = sum(by_master.values())

    # Write the report
    lines = [f"Banned cells in {args.netlist}", "",
             f"{total} of {len(cells)} standard cells ({100.0 * total / len(cells):.1f} %) use a banned master.",
             "", f"{'master':<28} {'cells':>7}"]
    lines += [f"{master:<28} {count:>7}" for master, count in sorted(by_master.items(), key=lambda item: (-item[1], item[0]))]
    lines += ["", f"{'unit or group':<66} {'cells':>7} {'banned':>7} {'share':>6}"]
    lanes = [0, 0]
    for group, (count, hits) in sorted(by_group.items(), key=lambda item: (-item[1][1], item[0])):
        lines.append(f"{group:<66} {count:>7} {hits:>7} {100.0 * hits / count:>5.1f}%")
        if group.startswith("gen_lane["):
            lanes = [lanes[0] + count, lanes[1] + hits]
    if lanes[0]:
        lines.append(f"{'gen_lane[0..7].u_lane together':<66} {lanes[0]:>7} {lanes[1]:>7} {100.0 * lanes[1] / lanes[0]:>5.1f}%")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
