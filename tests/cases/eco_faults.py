#!/usr/bin/env python3
"""Routed DEF with one ECO fault."""

import argparse
import re
import sys

MACRO_MASTERS = ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64")
SITE_WIDTH = 54
ROW_HEIGHT = 270
PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
FAULTS = {
    "macro_moved": "move the first macro east by one site",
    "vdd_via_removed": "take out the first VDD via drawn from M2",
    "keepout_wire": "add an M3 segment across the middle of the keep-out to the first routed net",
    "keepout_cell": "move the first logic cell into the middle of the keep-out",
    "pin_moved": "move the first signal pin along its edge by one track",
    "notch_widened": "take out the M3 obstruction between the first two monitor notches, which joins them into one gap",
    "truncated": "cut the file off in the middle of NETS",
}

parser = argparse.ArgumentParser(description="Write a copy of a routed DEF with one fault.")
group = parser.add_mutually_exclusive_group(required=True)
for name, text in FAULTS.items():
    group.add_argument("--" + name.replace("_", "-"), dest="fault", action="store_const", const=name, help=text)
parser.add_argument("source")
parser.add_argument("copy")
args = parser.parse_args()

# Find the die, the tracks and the keep-out
die_height = None
keepout = None
tracks = {}
with open(args.source) as source:
    for line in source:
        words = line.split()
        if words[:1] == ["DIEAREA"]:
            die_height = int(words[-3])
        elif words[:1] == ["TRACKS"]:
            tracks.setdefault((words[1], words[-2]), int(words[6]))
        elif words[1:3] == ["PLACEMENT", "RECT"]:
            keepout = [int(words[index]) for index in (4, 5, 8, 9)]
        elif words == ["END", "BLOCKAGES"]:
            break
if die_height is None or keepout is None or not tracks:
    sys.exit(f"{args.source}: no DIEAREA, TRACKS or placement blockage")

section = None
net = None
layer = None
done = False
nets_seen = 0
nets_total = 0

# Copy line by line, changing the first line that fits the fault
with open(args.source) as source, open(args.copy, "w") as copy:
    for number, line in enumerate(source, 1):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
            section = words[0]
            nets_total = int(words[1]) if section == "NETS" else nets_total
            # The fault that takes a blockage out counts one fewer in the section's header
            if section == "BLOCKAGES" and args.fault == "notch_widened":
                line = f"BLOCKAGES {int(words[1]) - 1} ;\n"
        elif words[:1] == ["END"]:
            section = None
        elif section in ("SPECIALNETS", "NETS") and words[:1] == ["-"]:
            net = words[1]
            nets_seen += 1
        if done:
            copy.write(line)
            continue

        if args.fault == "macro_moved" and section == "COMPONENTS" and words[:1] == ["-"] and words[2] in MACRO_MASTERS:
            found = PLACE.search(line)
            new = line.replace(found.group(0), f"+ {found.group(1)} ( {int(found.group(2)) + SITE_WIDTH} {found.group(3)} ) {found.group(4)}")
            print(f"line {number}: {line.strip()}  ->  {new.strip()}")
            line, done = new, True

        elif args.fault == "vdd_via_removed" and section == "SPECIALNETS" and net == "VDD" and words[:2] == ["NEW", "M2"] \
                and words[-1] not in (")", ";"):
            print(f"line {number}: removed '{line.strip()}' from VDD")
            line, done = "", True

        elif args.fault == "keepout_wire" and section == "NETS" and words[:2] == ["+", "ROUTED"] and words[-1] != ";":
            x = 9 + 36 * round(((keepout[0] + keepout[2]) // 2 - 9) / 36)
            y = (keepout[1] + keepout[3]) // 2
            added = f"      NEW M3 ( {x} {y - 1000} ) ( * {y + 1000} )\n"
            print(f"line {number}: added '{added.strip()}' to net {net}")
            line, done = line + added, True

        elif args.fault == "keepout_cell" and section == "COMPONENTS" and words[:1] == ["-"] \
                and not re.match(r"(FILLER|TAPCELL|DECAP)", words[2]) and words[2] not in MACRO_MASTERS and PLACE.search(line):
            found = PLACE.search(line)
            x = SITE_WIDTH * ((keepout[0] + keepout[2]) // 2 // SITE_WIDTH)
            y = ROW_HEIGHT * ((keepout[1] + keepout[3]) // 2 // ROW_HEIGHT)
            new = line.replace(found.group(0), f"+ PLACED ( {x} {y} ) {found.group(4)}")
            print(f"line {number}: {line.strip()}  ->  {new.strip()}")
            line, done = new, True

        elif args.fault == "pin_moved" and section == "PINS" and words[:2] == ["+", "LAYER"] and net not in ("VDD", "VSS"):
            layer = words[2]
        elif args.fault == "pin_moved" and section == "PINS" and words[:1] == ["-"]:
            net = words[4]
        elif args.fault == "pin_moved" and section == "PINS" and net not in ("VDD", "VSS") and PLACE.search(line):
            found = PLACE.search(line)
            x, y = int(found.group(2)), int(found.group(3))
            # A pin on the south or north edge moves east, and one on the west or east edge moves north.
            if y < 1000 or y > die_height - 1000:
                x += tracks[("X", layer)]
            else:
                y += tracks[("Y", layer)]
            new = line.replace(found.group(0), f"+ {found.group(1)} ( {x} {y} ) {found.group(4)}")
            print(f"line {number}: pin of net {net}: {line.strip()}  ->  {new.strip()}")
            line, done = new, True

        elif args.fault == "notch_widened" and section == "BLOCKAGES" and words[1:3] == ["LAYER", "M3"] \
                and int(words[6]) == keepout[1] and int(words[10]) - int(words[6]) < 100 \
                and int(words[5]) > keepout[0] and int(words[9]) - int(words[5]) < 1000:
            print(f"line {number}: removed '{line.strip()}'")
            line, done = "", True

        elif args.fault == "truncated" and section == "NETS" and nets_seen > nets_total // 2 and words[:1] == ["-"]:
            print(f"line {number}: cut off before net {net}")
            break

        copy.write(line)

if not done and args.fault != "truncated":
    sys.exit(f"{args.fault}: no line to change in {args.source}")
