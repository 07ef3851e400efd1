#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_break.py         Break one scan chain of a netlist (bad input)
# ----------------------------------------------------------------------
"""scan_break.py IN OUT [flop|slice]

flop: the scan input of the middle flop among those fed by another flop
is tied low, so that its chain loses the flops ahead of it.
slice: the highest scan input pin of u_slice1 is tied low, which cuts
the chain that passes through that slice.
"""

import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(?P<name>\S+)\s*\((?P<pins>[^;]*)\);", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\(\s*(?P<net>[^)]*?)\s*\)")


def cut_slice_input(text):
    instance = re.search(r"^\s*arc_slice\s+u_slice1\s*\(", text, re.M)
    if not instance:
        sys.exit("scan_break: no instance u_slice1 of arc_slice")
    pin = re.compile(r"\.scan_in\(\s*\{\s*([^,}\s]+)").search(text, instance.end())
    if not pin or pin.start() > text.index(");", instance.end()):
        sys.exit("scan_break: u_slice1 has no scan_in bus")
    print(f"scan_break: u_slice1/scan_in[7] cut from {pin.group(1)} and tied low")
    return text[:pin.start(1)] + "1'b0" + text[pin.end(1):]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    if len(sys.argv) == 4 and sys.argv[3] == "slice":
        with open(sys.argv[2], "w") as out:
            out.write(cut_slice_input(text))
        return

    flops = list(FLOP.finditer(text))
    outputs = set()
    for flop in flops:
        pins = {match.group("pin"): match for match in PIN.finditer(flop.group("pins"))}
        if "QN" in pins:
            outputs.add(pins["QN"].group("net"))

    linked = []
    for flop in flops:
        pins = {match.group("pin"): match for match in PIN.finditer(flop.group("pins"))}
        if "SI" in pins and pins["SI"].group("net") in outputs:
            linked.append((flop, pins["SI"]))
    if not linked:
        sys.exit("scan_break: no flop takes its scan input from another flop")

    flop, scan_input = linked[len(linked) // 2]
    start = flop.start("pins") + scan_input.start("net")
    end = flop.start("pins") + scan_input.end("net")
    print(f"scan_break: {flop.group('name')}/SI cut from {scan_input.group('net')} and tied low")
    with open(sys.argv[2], "w") as out:
        out.write(text[:start] + "1'b0" + text[end:])


if __name__ == "__main__":
    main()
