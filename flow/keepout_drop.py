#!/usr/bin/env python3
"""Static drop at the keep-out's edge, read from the sign-off's voltage tables.

The sign-off's drop analysis gives voltages at cell supply pins only, and the
keep-out holds no cell, so the drop that the monitor's supply shapes see is read
from the pins in a band around the keep-out's edge (3 um by default). The
keep-out is the routed DEF's hard placement blockage.

    keepout_drop.py ROUTED.def VDD.voltage.csv VSS.voltage.csv [--band UM]
"""

import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Drop at the keep-out's edge from voltage tables.")
parser.add_argument("defname", help="routed DEF whose hard placement blockage is the keep-out")
parser.add_argument("tables", nargs="+", help="voltage tables, one a rail, named after the rail (VDD or VSS)")
parser.add_argument("--band", type=float, default=3.0, help="width of the band outside the keep-out, um")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
args = parser.parse_args()

# Find the database units and the last hard placement blockage
units = None
keepout = None
with open(args.defname) as source:
    for line in source:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[1:3] == ["PLACEMENT", "RECT"]:
            keepout = [int(words[index]) / units for index in (4, 5, 8, 9)]
        elif words == ["END", "BLOCKAGES"]:
            break
if units is None or keepout is None:
    sys.exit(f"{args.defname}: no UNITS or hard placement blockage")
x0, y0, x1, y1 = keepout
print(f"keep-out ( {x0} {y0} ) ( {x1} {y1} ) um, band {args.band} um")

failed = False
for name in args.tables:
    rail = "VDD" if "VDD" in name.split("/")[-1] else "VSS" if "VSS" in name.split("/")[-1] else None
    if rail is None:
        print(f"{name}: the file name names neither VDD nor VSS")
        failed = True
        continue
    drops = []
    with open(name) as table:
        rows = csv.DictReader(table)
        for row in rows:
            x = float(row["X location"])
            y = float(row["Y location"])
            near = x0 - args.band <= x <= x1 + args.band and y0 - args.band <= y <= y1 + args.band
            inside = x0 < x < x1 and y0 < y < y1
            if near and not inside:
                volts = float(row["Voltage"])
                drops.append(args.supply - volts if rail == "VDD" else volts)
    if not drops:
        print(f"{name}: no pin in the band")
        failed = True
        continue
    print(f"{rail}: {len(drops)} pins, {1000 * sum(drops) / len(drops):.2f} mV on average, "
          f"{1000 * max(drops):.2f} mV at worst")
sys.exit(1 if failed else 0)
