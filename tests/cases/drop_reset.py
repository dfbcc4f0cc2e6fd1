#!/usr/bin/env python3
"""RTL with one reset taken out."""

import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json")
parser.add_argument("--file", required=True, help="RTL file that holds the register")
parser.add_argument("--register", required=True)
parser.add_argument("--out", required=True, help="folder for the copy")
parser.add_argument("--list", required=True, help="file list to write")
args = parser.parse_args()

root = pathlib.Path(args.design).resolve().parent
files = json.loads(pathlib.Path(args.design).read_text())["files"]
if args.file not in files:
    sys.exit(f"{args.file} is not a design file")

# Copy every design file, the named one without its reset line
out = pathlib.Path(args.out)
reset_line = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*('0|\d+'[bdh]0+)\s*;\s*\n", re.M)
listed = []
for name in files:
    text = (root / name).read_text()
    if name == args.file:
        found = reset_line.findall(text)
        if len(found) != 1:
            sys.exit(f"{args.file}: {len(found)} reset lines for {args.register}, expected 1")
        text = reset_line.sub("", text)
        print(f"took the reset of {args.register} out of {args.file}")
    copy = out / name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    listed.append(str(copy))
pathlib.Path(args.list).write_text("\n".join(listed) + "\n")
