#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slack_compare.py      Global-route slack against extracted slack
# ----------------------------------------------------------------------
"""Usage: slack_compare.py PAIRS.txt [--count N] [--limit PS]"""

import argparse
import sys


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("pairs")
    parser.add_argument("--count", type=int, default=500)
    parser.add_argument("--limit", type=float, default=15.0)
    options = parser.parse_args(argv)

    pairs = []
    try:
        with open(options.pairs) as handle:
            lines = handle.read().split("\n")
        while lines and lines[0].startswith("#"):
            lines.pop(0)
        if not lines or lines[0].split()[:2] != ["global_route_ps", "extracted_ps"]:
            raise ValueError("no header of global_route_ps and extracted_ps")
        for number, line in enumerate(lines[1:], 2):
            if line.strip():
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"line {number} has {len(fields)} fields")
                pairs.append((float(fields[0]), float(fields[1]), fields[2]))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL  slack_correlation  cannot read {options.pairs}: {error}")
        return 1
    if len(pairs) < options.count:
        print(f"FAIL  slack_correlation  {len(pairs)} paths where {options.count} are wanted")
        return 1

    pairs.sort(key=lambda pair: pair[0])
    pairs = pairs[:options.count]
    differences = [extracted - estimated for estimated, extracted, _ in pairs]
    worst = max(range(len(pairs)), key=lambda index: abs(differences[index]))
    outside = sum(1 for difference in differences if abs(difference) > options.limit)
    mean = sum(differences) / len(differences)
    print(f"mean extracted less global-route slack {mean:+.1f} ps, "
          f"range {min(differences):+.1f} to {max(differences):+.1f} ps")
    print(f"worst pair {pairs[worst][0]:.1f} ps on global routes, {pairs[worst][1]:.1f} ps extracted "
          f"at {pairs[worst][2]}")
    verdict = "PASS" if outside == 0 else "FAIL"
    print(f"{verdict}  slack_correlation  {outside} of {len(pairs)} worst setup paths beyond "
          f"{options.limit:g} ps, largest {abs(differences[worst]):.1f} ps")
    return 0 if outside == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
