"""RTL copy with one file edited."""

import argparse
import json
import pathlib
import sys


def write_copy(file, edits, description, summary):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--list", required=True, help="file list to write")
    args = parser.parse_args()

    root = pathlib.Path(args.design).resolve().parent
    files = json.loads(pathlib.Path(args.design).read_text())["files"]
    if file not in files:
        sys.exit(f"{file} is not a design file")

    # Copy every design file, the named one with its edits
    out = pathlib.Path(args.out)
    listed = []
    for name in files:
        text = (root / name).read_text()
        if name == file:
            for before, after in edits:
                found = text.count(before)
                if found != 1:
                    sys.exit(f"{file}: {found} places match {before.strip().splitlines()[0]!r}, expected 1")
                line = text[:text.index(before)].count("\n") + 1
                text = text.replace(before, after)
                print(f"edited {file} at line {line}")
        copy = out / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        listed.append(str(copy))
    pathlib.Path(args.list).write_text("\n".join(listed) + "\n")
    print(f"{summary}, copy in {out}")
