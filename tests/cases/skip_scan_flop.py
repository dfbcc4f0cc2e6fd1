#!/usr/bin/env python3
"""Netlist with one scan flop skipped."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: skip_scan_flop.py NETLIST COPY")
source_path, copy_path = sys.argv[1:]
text = open(source_path).read()

# Collect the scan pins of every scan flop
flop = re.compile(r"^ (SDFH\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = []
for match in flop.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    flops.append((match, pins))
by_output = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}

# Pick the first flop whose scan input comes straight from another flop
for match, pins in flops:
    previous = by_output.get(pins.get("SI"))
    if previous is None:
        continue
    skipped_match, skipped_pins = previous
    old = f".SI({pins['SI']})"
    # An escaped name must end in a space
    new_net = skipped_pins["SI"]
    new = f".SI({new_net} )" if new_net.startswith("\\") else f".SI({new_net})"
    statement = match.group(0)
    if statement.count(old) != 1:
        continue
    start, end = match.span()
    text = text[:start] + statement.replace(old, new) + text[end:]
    open(copy_path, "w").write(text)
    print(f"skipped {skipped_match.group(2)}: {match.group(2)} now takes {skipped_pins['SI']}")
    sys.exit(0)

sys.exit("no flop fed straight by another flop")
