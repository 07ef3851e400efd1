#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eqcheck_netlist.py    Netlist copies for the equivalence check
# ----------------------------------------------------------------------
"""Prepare a flat gate-level netlist for eqcheck.

  eqcheck_netlist.py strip IN OUT PORT    turn an output port into a wire
  eqcheck_netlist.py alter IN OUT         change one gate (bad input)
"""

import re
import sys

# ----------------------------------------------------------------------
# Module header
# ----------------------------------------------------------------------


def split_header(text):
    start = text.index("module ")
    end = text.index(");", start)
    return text[:start], text[start:end], text[end:]


def strip_port(text, port):
    before, header, after = split_header(text)
    pattern = re.compile(r"(,\s*)?\b" + re.escape(port) + r"\b(\s*,)?")
    match = pattern.search(header, header.index("("))
    if not match:
        sys.exit(f"eqcheck_netlist: port {port} is not in the module header")
    if match.group(1) and match.group(2):
        header = header[:match.start()] + "," + header[match.end():]
    else:
        header = header[:match.start()] + header[match.end():]

    # The port stays as a wire, so that its drivers and readers keep their net
    declaration = re.compile(r"^(\s*)output(\s+wire)?\s*(\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;",
                             re.M)
    after, count = declaration.subn(lambda m: f"{m.group(1)}wire {m.group(3) or ''} {port};", after, count=1)
    if count != 1:
        sys.exit(f"eqcheck_netlist: no output declaration of {port}")
    return before + header + after


# ----------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------
# The buffer or inverter that drives the first control or data output
# becomes its opposite, which any working check must find.

CELL = re.compile(r"^\s*(?P<cell>(BUF|INV)x\w+?_ASAP7_75t_(?P<vt>SL|L|R))\s+(?P<name>\S+)\s*\((?P<pins>[^;]*)\);",
                  re.M | re.S)


def output_ports(text):
    _, _, after = split_header(text)
    ports = []
    for match in re.finditer(r"^\s*output\s*(\[[^\]]*\])?\s*(\w+)\s*;", after, re.M):
        name = match.group(2)
        if not name.startswith("scan_"):
            ports.append((name, match.group(1)))
    return ports


def alter_gate(text):
    drivers = {}
    for match in CELL.finditer(text):
        output = re.search(r"\.Y\(\s*([^)]*?)\s*\)", match.group("pins"))
        if output:
            drivers[output.group(1)] = match
    for name, width in output_ports(text):
        bits = [name]
        if width:
            msb, lsb = (int(value) for value in re.findall(r"\d+", width))
            bits = [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            match = drivers.get(bit)
            if match is None:
                continue
            old = match.group("cell")
            new = ("INVx2_ASAP7_75t_" if old.startswith("BUF") else "BUFx2_ASAP7_75t_") + match.group("vt")
            print(f"eqcheck_netlist: {match.group('name')} driving {bit} changed from {old} to {new}")
            return text[:match.start("cell")] + new + text[match.end("cell"):]
    sys.exit("eqcheck_netlist: no buffer or inverter drives an output port")


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("strip", "alter"):
        sys.exit(__doc__)
    with open(sys.argv[2]) as source:
        text = source.read()
    if sys.argv[1] == "strip":
        text = strip_port(text, sys.argv[4])
    else:
        text = alter_gate(text)
    with open(sys.argv[3], "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
