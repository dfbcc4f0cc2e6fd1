#!/usr/bin/env python3
"""Macro and block power for the hand-off"""

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"handoff_power: {message}")


parser = argparse.ArgumentParser(description="Write the macro power list and the block's power and drop.")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
parser.add_argument("--out", required=True, help="hand-off folder")
args = parser.parse_args()

report_path = pathlib.Path(args.report)
if not report_path.is_file():
    fail(f"{report_path} is missing")
report = json.loads(report_path.read_text())
limits = tomllib.loads(pathlib.Path(args.limits).read_text())
fixed_mw = limits.get("power", {}).get("macro_mw")
if not fixed_mw:
    fail(f"{args.limits} gives no power.macro_mw")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Take each macro's Liberty power from the run's instance table
# Sign-off adds the fixed figure of each macro to the power that its Liberty view gives.
instances = report_path.parent / "power" / "instances.tsv"
if not instances.is_file():
    fail(f"{instances} is missing")
rows = []
with open(instances, newline="") as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if row["cell"] in fixed_mw:
            liberty_mw = 1000.0 * float(row["total_w"])
            rows.append((row["instance"], row["cell"], liberty_mw, fixed_mw[row["cell"]]))
if len(rows) != 19:
    fail(f"{len(rows)} macro instances in {instances}, expected 19")

# Write the macro list
with open(out / "macro_power.csv", "w", newline="") as listing:
    writer = csv.writer(listing)
    writer.writerow(["instance", "master", "liberty_mw", "fixed_mw", "total_mw"])
    for instance, master, liberty_mw, fixed in sorted(rows):
        writer.writerow([instance, master, f"{liberty_mw:.3f}", f"{fixed:.1f}", f"{liberty_mw + fixed:.3f}"])
print(f"handoff_power: {len(rows)} macros, {sum(r[2] + r[3] for r in rows):.1f} mW in all")

# Read the block's power and each rail's drop
checks = report.get("checks", {})
figures = checks.get("power", {}).get("figures", {})
needed = ["power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw"]
missing = [name for name in needed if name not in figures]
if missing:
    fail(f"the power check gives no {', '.join(missing)}")
drops = {}
for item in checks.get("ir", {}).get("items", []):
    found = re.match(r"drop/(\w+)$", item.get("name", ""))
    if not found:
        continue
    value = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item.get("text", ""))
    if not value:
        fail(f"cannot read the drop of {found.group(1)}: {item.get('text')!r}")
    drops[found.group(1)] = value.groups()
if set(drops) != {"VDD", "VSS"}:
    fail(f"drops found for {sorted(drops)}, expected VDD and VSS")

# Write the block's figures
with open(out / "block_power.txt", "w") as summary:
    summary.write(f"Power and static drop of nampa_pbc, sign-off run {report_path.parent.name}, {report.get('verdict')}\n\n")
    for name in needed:
        summary.write(f"{name:22} {figures[name]['value']:9.1f}\n")
    summary.write("\nrail  drop (%)  limit (%)  drop (mV)  worst at\n")
    for rail in ("VDD", "VSS"):
        percent, limit, millivolts, place = drops[rail]
        summary.write(f"{rail:5} {float(percent):9.2f} {float(limit):10.1f} {float(millivolts):10.1f}  {place}\n")
print(f"handoff_power: wrote {out / 'macro_power.csv'} and {out / 'block_power.txt'}")
