#!/usr/bin/env python3
"""Capacitance ratios between two OpenRCX rules files, by metal."""

import re
import subprocess
import sys

EXPECTED = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}
TOLERANCE = 1e-6


def main(stock, scaled):
    changed = subprocess.run(["diff", stock, scaled], capture_output=True, text=True).stdout
    print(f"diff: {sum(line.startswith('< ') for line in changed.splitlines())} lines changed")

    with open(stock) as handle:
        before = handle.read().split("\n")
    with open(scaled) as handle:
        after = handle.read().split("\n")
    faults = []
    if len(before) != len(after):
        faults.append(f"line counts differ: {len(before)} and {len(after)}")

    # Walk both files line by line
    layers = {}
    metal = None
    section = None
    for number, (old, new) in enumerate(zip(before, after), 1):
        found = re.match(r"Metal (\d+) (\w+)", old)
        if found:
            metal, section = int(found.group(1)), found.group(2)
        old_words, new_words = old.split(), new.split()
        if len(old_words) != 4 or not re.fullmatch(r"[-+.\deE]+", old_words[0]) or metal is None:
            if old != new:
                faults.append(f"line {number}: a line other than a table row changed")
            continue
        if old_words[0] != new_words[0] or float(old_words[3]) != float(new_words[3]):
            faults.append(f"line {number}: distance or resistance changed")
        if section == "RESOVER":
            if old != new:
                faults.append(f"line {number}: a resistance row changed")
            continue
        expected = EXPECTED.get(metal, 1.0)
        tally = layers.setdefault(metal, {"low": None, "high": None, "values": 0})
        for column in (1, 2):
            old_value, new_value = float(old_words[column]), float(new_words[column])
            if old_value == 0:
                if new_value != 0:
                    faults.append(f"line {number}: a zero capacitance became {new_value}")
                continue
            ratio = new_value / old_value
            tally["values"] += 1
            tally["low"] = ratio if tally["low"] is None else min(tally["low"], ratio)
            tally["high"] = ratio if tally["high"] is None else max(tally["high"], ratio)
            if abs(ratio - expected) > TOLERANCE * expected:
                faults.append(f"line {number}: M{metal} ratio {ratio:.6f}, expected {expected}")

    # Report by metal
    print(f"{'metal':<6} {'expected':>8} {'values':>7} {'lowest':>9} {'highest':>9}")
    for metal in sorted(layers):
        tally = layers[metal]
        low = f"{tally['low']:.6f}" if tally["values"] else "-"
        high = f"{tally['high']:.6f}" if tally["values"] else "-"
        print(f"M{metal:<5} {EXPECTED.get(metal, 1.0):>8g} {tally['values']:>7} {low:>9} {high:>9}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"RULES RATIO FAIL: {len(faults)} faults")
        return 1
    print("RULES RATIO PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: rules_ratio.py STOCK_RULES SCALED_RULES", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
