#!/usr/bin/env python3
"""Check that the hand-off timing views follow their corners.

Each view must be written in a session with only its own corner loaded. With
several corners loaded, a fast view can take the slow corner's clock-to-output
and clock insertion, which hides hold misses at the top level. This check reads
the SS, TT and FF views and, for every clock-to-output arc (rising_edge) and
every clock insertion arc (min and max_clock_tree_path), compares the smallest
entry of the cell_rise and cell_fall tables: SS must exceed TT, TT must exceed
FF, and FF must stay under MAX_FF_SS of SS.

Usage: check_views.py SS.lib TT.lib FF.lib
Exit 0 when every arc is in order, 1 on any miss, a missing arc or nothing read.
"""

import re
import sys

ARC_TYPES = ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")
MAX_FF_SS = 0.9


def read_arcs(path):
    """Return {(pin, related_pin, timing_type, table): smallest value}."""
    arcs = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            timing, timing_depth = {}, depth
        elif timing is not None:
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                timing["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if match:
                timing["type"] = match.group(1)
            match = re.match(r"(cell_rise|cell_fall)\s*\(", stripped)
            if match:
                table = match.group(1)
            match = re.match(r'values\s*\((.*)\)\s*;', stripped)
            if match and table:
                numbers = [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", match.group(1))]
                if not numbers:
                    raise ValueError(f"{path}: unreadable values line: {stripped[:80]}")
                timing.setdefault("tables", {})[table] = min(numbers)
                table = None
        depth += stripped.count("{") - stripped.count("}")
        if timing is not None and depth <= timing_depth:
            if timing.get("type") in ARC_TYPES:
                for name, value in timing.get("tables", {}).items():
                    key = (pin, timing.get("related", "-"), timing["type"], name)
                    # several arcs of one kind on a pin (e.g. with sdf_cond): keep the largest
                    arcs[key] = max(value, arcs.get(key, value))
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return arcs


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-2])
        return 2
    views = {name: read_arcs(path) for name, path in zip(("SS", "TT", "FF"), argv[1:])}
    misses = []
    keys = set().union(*views.values())
    if not keys:
        print("VIEWS FAIL: no clock-to-output or clock insertion arc read")
        return 1
    worst = 0.0
    for key in sorted(keys):
        values = [views[c].get(key) for c in ("SS", "TT", "FF")]
        if None in values:
            misses.append(f"{key}: missing in {[c for c, v in zip(('SS', 'TT', 'FF'), values) if v is None]}")
            continue
        ss, tt, ff = values
        ratio = ff / ss if ss > 0 else float("inf")
        worst = max(worst, ratio)
        if not (ss > tt > ff) or ratio > MAX_FF_SS:
            misses.append(f"{key}: SS {ss} TT {tt} FF {ff} ps (FF/SS {ratio:.2f})")
    kinds = {}
    for key in keys:
        kinds[key[2]] = kinds.get(key[2], 0) + 1
    print("arcs read: " + ", ".join(f"{kinds[k]} {k}" for k in sorted(kinds)))
    print(f"largest FF/SS ratio: {worst:.3f} (bar {MAX_FF_SS})")
    for miss in misses[:20]:
        print("miss: " + miss)
    if misses:
        print(f"VIEWS FAIL: {len(misses)} of {len(keys)} arc tables out of corner order")
        return 1
    print(f"VIEWS PASS: {len(keys)} arc tables in corner order SS > TT > FF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
