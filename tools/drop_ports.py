#!/usr/bin/env python3
# Netlist copy without some ports

import re
import sys


def drop_ports(text, top, ports):
    outputs = [port for port in ports if "=" not in port]
    tied = [port.split("=")[0] for port in ports if "=" in port]
    ports = outputs + tied

    # Find the top module's header
    header = re.search(r"module\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")

    # Take the ports out of the header
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Turn their declarations into wires, so that the cells that drive them stay connected
    for port in outputs:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?\\?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    # Drive a tied input from a tie cell of the kit
    for port in tied:
        declaration = re.compile(r"^(\s*)input(\s+\\?%s\s*;)" % re.escape(port), re.M)
        tie = r"\1wire\2\n\1TIELOx1_ASAP7_75t_L tie_%s (.L(%s));" % (port, port)
        text, count = declaration.subn(tie, text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no one-bit input declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP PORT.. (an input as PORT=0 is tied low)")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as netlist:
        netlist.write(drop_ports(text, top, ports))
    print(f"drop_ports: {copy} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
