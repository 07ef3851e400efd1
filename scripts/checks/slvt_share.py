#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py         SLVT share of standard cells per level
# ----------------------------------------------------------------------
"""Usage: slvt_share.py [--limit PCT] LEVEL=FILE.def ...

Counts the standard cells of each level's DEF and the share of them in
SLVT. Taps, fillers and decaps carry no logic and are left out. When the
DEF of one level places instances of another given level, a line for
all levels together follows, with each such instance counted in full.
"""

import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
COMPONENT     = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def count_cells(def_path):
    """Standard cells, SLVT cells and the masters of the other instances."""
    standard = 0
    slvt = 0
    others = {}
    expected = None
    listed = 0
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                if listed != expected:
                    raise ValueError(f"{def_path}: {listed} components where the header says {expected}")
                return standard, slvt, others
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            listed += 1
            master = match.group(2)
            if PHYSICAL_ONLY.match(master):
                continue
            if not STANDARD_CELL.search(master):
                others[master] = others.get(master, 0) + 1
                continue
            standard += 1
            if master.endswith("_SL"):
                slvt += 1
    raise ValueError(f"{def_path}: no complete COMPONENTS section")


def line_for(verdict, level, slvt, standard, limit, source):
    share = 100.0 * slvt / standard
    return (f"{verdict}  {level:<10} slvt_cells {slvt:>7}  standard_cells {standard:>7}  "
            f"share {share:6.2f}%  limit {limit:.0f}%  ({source})")


def main(argv):
    limit = 32.0
    if len(argv) >= 2 and argv[0] == "--limit":
        limit = float(argv[1])
        argv = argv[2:]
    if not argv or any("=" not in pair for pair in argv):
        print(__doc__)
        return 2

    failed = False
    counted = {}
    for pair in argv:
        level, _, def_path = pair.partition("=")
        try:
            standard, slvt, others = count_cells(def_path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {level:<10} cannot count cells: {error}")
            failed = True
            continue
        if standard == 0:
            print(f"FAIL  {level:<10} no standard cells in {def_path}")
            failed = True
            continue
        counted[level] = (standard, slvt, others)
        verdict = "PASS" if 100.0 * slvt / standard <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(line_for(verdict, level, slvt, standard, limit, def_path))

    # All levels, each hardened block counted once for every placed copy
    children = {level for entry in counted.values() for level in entry[2] if level in counted}
    if children and len(counted) == len(argv):
        standard = 0
        slvt = 0
        copies = []
        for level, (own_standard, own_slvt, others) in counted.items():
            if level in children:
                continue
            standard += own_standard
            slvt += own_slvt
            for child in children:
                count = others.get(child, 0)
                standard += count * counted[child][0]
                slvt += count * counted[child][1]
                copies.append(f"{count} x {child}")
        verdict = "PASS" if 100.0 * slvt / standard <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(line_for(verdict, "all", slvt, standard, limit, "top with " + ", ".join(copies)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
