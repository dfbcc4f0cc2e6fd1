#!/usr/bin/env python3
"""Views of the ASAP7 kit update: banned cells and heavier wires."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

VT_TAGS = ("R", "L", "SL")
LIBRARY_LISTS = ("BC_NLDM_LIB_FILES_T", "TC_NLDM_LIB_FILES_T", "WC_NLDM_LIB_FILES_T")
CELL_NAME = re.compile(r"^(?P<base>[A-Z0-9]+?)(?P<drive>x(?:p\d+|\d+(?:p\d+)?)(?:f|DC)?)_ASAP7_75t_(?P<vt>R|L|SL)$")
BANNED_DRIVE = "xp33"
BANNED_BASES = ("AOI333", "OAI333")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class KitError(Exception):
    pass


def capacitance_factor(metal):
    if 1 <= metal <= 3:
        return 1.12
    if 4 <= metal <= 7:
        return 1.08
    return 1.0


def scaled(value, factor):
    return format(float(value) * factor, ".9g")


# Liberty files

def library_files(platform):
    """The NLDM files that config.mk lists for every corner, one set for each Vt."""
    text = (platform / "config.mk").read_text().replace("\\\n", " ")
    files = []
    for name in LIBRARY_LISTS:
        found = re.search(r"^export\s+" + name + r"\s*\??=\s*(.*)$", text, re.MULTILINE)
        if not found:
            raise KitError(f"config.mk has no {name}")
        for template in found.group(1).split():
            for tag in VT_TAGS:
                path = template.replace("$(LIB_DIR)", str(platform / "lib" / "NLDM")).replace("PLACEHOLDER", tag)
                if "$(" in path:
                    raise KitError(f"config.mk entry {template} names a variable that this script does not know")
                if not Path(path).is_file():
                    raise KitError(f"{path} is listed by config.mk but missing")
                files.append((tag, Path(path)))
    return files


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    names = []
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                names.append(found.group(1))
    if not names:
        raise KitError(f"{path} holds no cell")
    return names


def banned_rules(base, drive):
    rules = []
    if drive == BANNED_DRIVE:
        rules.append("xp33 drive")
    if base in BANNED_BASES:
        rules.append("AOI333/OAI333")
    return rules


def write_banned(platform, out):
    files = library_files(platform)
    print(f"reading {len(files)} Liberty files")
    cells = {}
    by_file = {}
    for tag, path in files:
        names = read_cells(path)
        by_file[path] = len(names)
        for name in names:
            found = CELL_NAME.match(name)
            if not found:
                raise KitError(f"{path.name}: cell {name} has no drive suffix that this script can read")
            if found.group("vt") != tag:
                raise KitError(f"{path.name}: cell {name} is not of the file's Vt {tag}")
            cells[name] = (found.group("base"), found.group("drive"), tag)

    # Find the banned masters
    banned = {name: banned_rules(base, drive) for name, (base, drive, _) in cells.items()}
    banned = {name: rules for name, rules in banned.items() if rules}
    (out / "banned_masters.txt").write_text("".join(name + "\n" for name in sorted(banned)))

    # Group the functions by their drives over every Vt
    drives = {}
    for base, drive, _ in cells.values():
        drives.setdefault(base, set()).add(drive)
    only_xp33 = sorted(base for base, found in drives.items() if found == {BANNED_DRIVE})
    also_other = sorted(base for base, found in drives.items() if BANNED_DRIVE in found and len(found) > 1)

    # Write the summary
    lines = ["Banned masters of the kit update, written by eco/kit_update.py", "",
             "Liberty files read (NLDM, as config.mk lists them):"]
    lines += [f"  {path}  {by_file[path]} cells" for _, path in files]
    lines += ["", f"{'Vt':<4} {'cells':>6} {'xp33 drive':>11} {'AOI333/OAI333':>14} {'both':>5} {'banned':>7}"]
    totals = [0, 0, 0, 0, 0]
    for tag in VT_TAGS:
        names = [name for name, found in cells.items() if found[2] == tag]
        row = [len(names),
               sum("xp33 drive" in banned.get(name, []) for name in names),
               sum("AOI333/OAI333" in banned.get(name, []) for name in names),
               sum(len(banned.get(name, [])) == 2 for name in names),
               sum(name in banned for name in names)]
        totals = [a + b for a, b in zip(totals, row)]
        lines.append(f"{tag:<4} {row[0]:>6} {row[1]:>11} {row[2]:>14} {row[3]:>5} {row[4]:>7}")
    lines.append(f"{'all':<4} {totals[0]:>6} {totals[1]:>11} {totals[2]:>14} {totals[3]:>5} {totals[4]:>7}")
    lines += ["", f"Functions that exist only at the xp33 drive in every Vt ({len(only_xp33)}):"]
    for base in only_xp33:
        twin = re.sub(r"^(AO|OA)I", r"\1", base) if base.startswith(("AOI", "OAI")) else ""
        allowed = sorted(d for d in drives.get(twin, ()) if d != BANNED_DRIVE) if twin and twin not in BANNED_BASES else []
        note = f"  (non-inverting {twin} at {', '.join(allowed)})" if allowed else ""
        lines.append(f"  {base}{note}")
    lines += ["", f"Functions that lose the xp33 drive but keep others ({len(also_other)}):"]
    lines += [f"  {base}: {', '.join(sorted(drives[base] - {BANNED_DRIVE}))}" for base in also_other]
    (out / "banned_summary.txt").write_text("\n".join(lines) + "\n")
    print(f"banned masters: {len(banned)} of {len(cells)} cells")
    print(f"functions only at xp33: {len(only_xp33)}")


# Extraction rules

def scale_rules(source, target):
    """Copy OpenRCX rules with every wire capacitance scaled for the metal being extracted."""
    counts = {}
    output = []
    state = "top"
    section = None
    metal = None
    rows_left = 0
    with open(source) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        words = line.split()

        def fail(reason):
            raise KitError(f"{source}:{number}: {reason}: {line!r}")

        if state == "rows":
            if words == ["END", "DIST"]:
                if rows_left:
                    fail(f"table ends {rows_left} rows short")
                state = "tables"
                output.append(line)
                continue
            if len(words) != 4 or not all(re.fullmatch(NUMBER, word) for word in words):
                fail("expected a row of four numbers")
            if rows_left == 0:
                fail("more rows than the table's count")
            rows_left -= 1

            # Columns are distance, coupling, fringe and resistance. RESOVER rows hold two distances and a resistance.
            factor = capacitance_factor(metal)
            if section != "RESOVER":
                tally = counts.setdefault(metal, {"rows": 0, "values": 0, "factor": factor, "resistance rows": 0})
                tally["rows"] += 1
                tally["values"] += sum(float(word) != 0 for word in words[1:3])
                if factor != 1.0:
                    words[1] = scaled(words[1], factor)
                    words[2] = scaled(words[2], factor)
                    line = " ".join(words)
            else:
                counts.setdefault(metal, {"rows": 0, "values": 0, "factor": factor,
                                          "resistance rows": 0})["resistance rows"] += 1
            output.append(line)
            continue

        if not words:
            output.append(line)
            continue
        if state == "top" and re.fullmatch(r"Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|"
                                           r"DensityRate( " + NUMBER + r")+|DensityModel \d+", " ".join(words)):
            output.append(line)
            continue
        found = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)", " ".join(words))
        if found and state in ("top", "tables"):
            metal, section = int(found.group(1)), found.group(2)
            state = "width"
            output.append(line)
            continue
        if state == "width":
            if not re.fullmatch(r"WIDTH Table \d+ entries:( " + NUMBER + ")*", " ".join(words)):
                fail("expected the section's width table")
            state = "tables"
            output.append(line)
            continue
        if state == "tables":
            heading = " ".join(words)
            if section == "OVERUNDER":
                found = re.fullmatch(r"Metal (\d+) OVER \d+ UNDER \d+", heading)
            else:
                found = re.fullmatch(r"Metal (\d+) " + section + r" \d+", heading)
            if found:
                if int(found.group(1)) != metal:
                    fail(f"table of another metal inside the metal {metal} {section} section")
                output.append(line)
                continue
            found = re.fullmatch(r"DIST count (\d+) width (" + NUMBER + ")", heading)
            if found:
                rows_left = int(found.group(1))
                state = "rows"
                output.append(line)
                continue
            if re.fullmatch(r"END DensityModel \d+", heading):
                state = "end"
                output.append(line)
                continue
        fail("line not understood")

    if state != "end":
        raise KitError(f"{source}: ends inside a {state} block, not at END DensityModel")
    Path(target).write_text("\n".join(output))
    return counts


# Per-layer RC estimates

def scale_rc_line(line, where):
    words = line.split()
    if not words or words[0].startswith("#"):
        return line, None
    if words[0] not in ("set_layer_rc", "set_wire_rc"):
        raise KitError(f"{where}: not an RC command: {line.strip()!r}")
    options = {}
    position = 1
    while position < len(words):
        word = words[position]
        if word in ("-layer", "-via", "-resistance", "-capacitance", "-corner"):
            if position + 1 >= len(words):
                raise KitError(f"{where}: {word} has no value: {line.strip()!r}")
            options[word] = words[position + 1]
            position += 2
        elif word in ("-signal", "-clock"):
            position += 1
        else:
            raise KitError(f"{where}: option {word} not understood: {line.strip()!r}")
    for key in ("-resistance", "-capacitance"):
        if key in options and not re.fullmatch(NUMBER, options[key]):
            raise KitError(f"{where}: {key} is not a number: {line.strip()!r}")
    if "-capacitance" not in options:
        return line, "unchanged"

    # A layer scales by its own metal, and the layer-free signal and clock estimates by the larger factor.
    if "-layer" in options:
        found = re.fullmatch(r"M(\d+)", options["-layer"])
        if not found:
            raise KitError(f"{where}: layer {options['-layer']} is not a metal: {line.strip()!r}")
        factor = capacitance_factor(int(found.group(1)))
    elif words[0] == "set_wire_rc":
        factor = max(capacitance_factor(metal) for metal in range(1, 11))
    else:
        raise KitError(f"{where}: capacitance without a layer: {line.strip()!r}")
    if factor == 1.0:
        return line, "unchanged"
    value = options["-capacitance"]
    line = re.sub(r"(-capacitance\s+)" + re.escape(value), lambda m: m.group(1) + scaled(value, factor), line, count=1)
    return line, f"x{factor:g}"


def write_set_rc(platform, flow, target):
    source = platform / "setRC.tcl"
    output = [f"# Per-layer RC estimates of the kit update, written by eco/kit_update.py from {source}", ""]
    for number, line in enumerate(source.read_text().splitlines(), 1):
        line, change = scale_rc_line(line, f"{source}:{number}")
        output.append(line)
        if change:
            print(f"  setRC.tcl:{number} {change}: {line.strip()}")

    # Add the flow's own values
    found = []
    for script in sorted(flow.glob("*.tcl")):
        for number, line in enumerate(script.read_text().splitlines(), 1):
            if re.match(r"\s*(set_layer_rc|set_wire_rc)\b", line):
                found.append((script, number, line.strip()))
    output += ["", "# Values that the layout flow sets after the kit's own"]
    for script, number, line in found:
        words = line.split()
        if "-capacitance" not in words and "-resistance" not in words:
            output.append(f"# {script.name}:{number} takes the scaled layer values above: {line}")
            print(f"  {script.name}:{number} follows the scaled layers: {line}")
            continue
        line, change = scale_rc_line(line, f"{script}:{number}")
        output.append(line)
        print(f"  {script.name}:{number} {change}: {line}")
    Path(target).write_text("\n".join(output) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Derive the kit update's views from the installed ASAP7 platform.")
    parser.add_argument("out", help="output folder")
    default = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--platform", type=Path, default=default, help="installed ASAP7 platform")
    parser.add_argument("--flow", type=Path, default=Path(__file__).resolve().parent.parent / "flow",
                        help="layout flow scripts to search for RC settings")
    args = parser.parse_args()
    out = Path(args.out)
    if out.resolve().is_relative_to(args.platform.resolve()):
        raise KitError(f"{out} lies inside the installed kit")
    out.mkdir(parents=True, exist_ok=True)

    print(f"platform {args.platform}")
    write_banned(args.platform, out)

    print("scaling the extraction rules")
    counts = scale_rules(args.platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    print(f"  {'metal':<6} {'factor':>6} {'cap rows':>9} {'cap values':>11} {'res rows':>9}")
    for metal in sorted(counts):
        tally = counts[metal]
        print(f"  M{metal:<5} {tally['factor']:>6g} {tally['rows']:>9} {tally['values']:>11} {tally['resistance rows']:>9}")
    print(f"  wrote {out / 'rcx_patterns.rules'}")

    print("scaling the RC estimates")
    write_set_rc(args.platform, args.flow, out / "setRC.tcl")
    print(f"  wrote {out / 'setRC.tcl'}")
    print("kit update views written")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit_update: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
