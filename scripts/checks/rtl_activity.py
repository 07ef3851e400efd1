#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rtl_activity.py       RTL register activity under netlist flop names
# ----------------------------------------------------------------------
"""Usage: rtl_activity.py RTL.saif SCOPE NETLIST.v OUT.saif [--skip NAME ...]"""

# Synthesis keeps every register by name, so a flop of the netlist such
# as g_port[0].u_port.ld_data_q[3]$_DFFE_PP_ holds the RTL signal
# g_port[0].u_port.ld_data_q[3]. Each flop's QN pin gets that signal's
# toggles with its high and low times swapped, and the ports keep their
# own. The scopes given with --skip (hardened blocks) are left out.

import re
import sys

BIT = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")
FLOP = re.compile(r"^\s*((?:SDF|DFF|ASYNC)\w*)\s+\\?(\S+\$_\w+_)\s+\(")


def flat_name(parts):
    """Join scopes with dots, array elements without."""
    text = ""
    for part in parts:
        part = part.replace("\\", "")
        text += part if part.startswith("[") or not text else "." + part
    return text


def read_rtl(path, scope, skipped):
    header = []
    nets = {}
    ports = []
    stack = []
    in_net = False
    wanted = scope.split("/")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                stack.append(stripped.split(None, 1)[1])
                continue
            if stripped == "(NET":
                in_net = True
                continue
            if stripped == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            if not stack:
                if stripped.startswith("(TIMESCALE") or stripped.startswith("(DURATION"):
                    header.append(stripped)
                continue
            match = BIT.match(line)
            if not match or stack[:len(wanted)] != wanted:
                continue
            inner = stack[len(wanted):]
            if inner and inner[0] in skipped:
                continue
            values = tuple(int(value) for value in match.groups()[1:])
            if not inner:
                ports.append((match.group(1), values))
            nets[flat_name(inner + [match.group(1)])] = values
    return header, nets, ports


def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    source, scope, netlist, target = argv[:4]
    skipped = set(argv[argv.index("--skip") + 1:]) if "--skip" in argv else set()

    header, nets, ports = read_rtl(source, scope, skipped)
    if len(header) != 2 or not nets:
        print(f"rtl_activity: {source} has no timescale, duration or nets under {scope}")
        return 1

    flops = []
    with open(netlist) as handle:
        for line in handle:
            match = FLOP.match(line)
            if match:
                flops.append(match.group(2))
    found = 0
    lines = [f"(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             '(PROGRAM_NAME "scripts/checks/rtl_activity.py")', "(DIVIDER / )"] + header
    depth = 0
    for part in scope.split("/"):
        lines.append(" " * depth + f"(INSTANCE {part}")
        depth += 1
    lines.append(" " * depth + "(NET")
    for name, (low, high, toggles) in ports:
        lines.append(" " * depth + f" ({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))")
    lines.append(" " * depth + ")")
    for flop in flops:
        values = nets.get(re.sub(r"\$_\w+_$", "", flop))
        if values is None:
            continue
        found += 1
        low, high, toggles = values
        lines.append(" " * depth + f"(INSTANCE {flop}")
        lines.append(" " * depth + f" (NET (QN (T0 {high}) (T1 {low}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))))")
    for _ in scope.split("/"):
        depth -= 1
        lines.append(" " * depth + ")")
    lines.append(")")
    print(f"rtl_activity: {found} of {len(flops)} flops found in the RTL activity")
    if not flops or found < 0.95 * len(flops):
        print("rtl_activity: under 95% of the flops found")
        return 1
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
