#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_power.py         Idle against full-load standard-cell power
# ----------------------------------------------------------------------
"""Usage: idle_power.py [--limit PCT] [--min-read PCT] NAME=IDLE_SUMMARY,BUSY_SUMMARY ..."""

# Each pair is one level's or one slice copy's summary from
# window_power.tcl for the idle window and the busy window. The block's
# figure is the sum over all pairs. The flops' outputs must have been
# read from the SAIF. The share of all pins read is listed, the rest
# having been propagated by the power tool.

import argparse
import sys


def read_summary(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                values[fields[0]] = float(fields[1])
    for key in ("standard_cell_mw", "flop_outputs", "flop_outputs_read", "pins", "pins_read"):
        if key not in values:
            raise ValueError(f"{path} has no {key}")
    return values


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("pairs", nargs="+")
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--min-read", type=float, default=95.0)
    options = parser.parse_args(argv)

    failed = False
    idle_total = 0.0
    busy_total = 0.0
    print(f"{'part':<10} {'idle_mw':>10} {'busy_mw':>10} {'ratio':>8} {'flops_read':>10} {'all_read':>9}")
    for pair in options.pairs:
        name, _, files = pair.partition("=")
        idle_path, _, busy_path = files.partition(",")
        try:
            idle = read_summary(idle_path)
            busy = read_summary(busy_path)
        except (OSError, ValueError) as error:
            print(f"FAIL  idle_power  {name}: {error}")
            failed = True
            continue
        shares = []
        all_shares = []
        for values in (idle, busy):
            pins = values["flop_outputs"]
            shares.append(100.0 * values["flop_outputs_read"] / pins if pins else 0.0)
            all_shares.append(100.0 * values["pins_read"] / values["pins"] if values["pins"] else 0.0)
        if min(shares) < options.min_read:
            print(f"FAIL  idle_power  {name}: {min(shares):.1f}% of flop outputs read from the SAIF, "
                  f"under {options.min_read:g}%")
            failed = True
        if busy["standard_cell_mw"] <= 0:
            print(f"FAIL  idle_power  {name}: no busy power")
            failed = True
            continue
        idle_total += idle["standard_cell_mw"]
        busy_total += busy["standard_cell_mw"]
        print(f"{name:<10} {idle['standard_cell_mw']:>10.3f} {busy['standard_cell_mw']:>10.3f} "
              f"{100.0 * idle['standard_cell_mw'] / busy['standard_cell_mw']:>7.1f}% {min(shares):>9.1f}% "
              f"{min(all_shares):>8.1f}%")
    if busy_total <= 0:
        print("FAIL  idle_power  nothing measured")
        return 1
    share = 100.0 * idle_total / busy_total
    failed |= share > options.limit
    print(f"{'FAIL' if failed else 'PASS'}  idle_power  {idle_total:.3f} mW idle against {busy_total:.3f} mW "
          f"at full load, {share:.1f}%, limit {options.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
