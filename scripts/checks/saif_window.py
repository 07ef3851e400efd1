#!/usr/bin/env python3
# ----------------------------------------------------------------------
# saif_window.py        Cut a window's SAIF down to the window
# ----------------------------------------------------------------------
"""Usage: saif_window.py IN.saif OUT.saif FROM_NS TO_NS"""

# The simulator's SAIF opened late still counts its duration, and every
# bit's low time, from zero, while high times and toggles start at the
# opening. The window's length is the high time of a bit that stays
# high throughout, the longest of all. The duration becomes that length
# and each low time what is left of it. The opening also counts one
# toggle on every bit that is high then. That toggle is taken off the
# bits that stay high. On a bit that also toggles in the window it
# stays, which overstates idle activity slightly.

import re
import sys

TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)")
DURATION  = re.compile(r"\(DURATION\s+(\d+)\s*\)")
BIT       = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)(.*)\(TC (\d+)\)")
STEPS_PER_NS = {"fs": 1e6, "ps": 1e3, "ns": 1.0, "us": 1e-3}


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    source, target = argv[0], argv[1]
    from_ns, to_ns = float(argv[2]), float(argv[3])

    steps = None
    duration = None
    length = 0
    with open(source) as reader:
        for line in reader:
            match = TIMESCALE.search(line)
            if match:
                steps = STEPS_PER_NS[match.group(2)] / int(match.group(1))
            match = DURATION.search(line)
            if match:
                duration = int(match.group(1))
            match = BIT.search(line)
            if match:
                length = max(length, int(match.group(2)))
    if steps is None or duration is None or length == 0:
        print(f"saif_window: {source} has no timescale, no duration or no bit that is ever high")
        return 1
    wanted = (to_ns - from_ns) * steps
    if wanted <= 0 or abs(length - wanted) > 0.01 * wanted or duration < length:
        print(f"saif_window: the window holds {length} steps of a duration {duration}, "
              f"where {from_ns} to {to_ns} ns make {wanted:.0f}")
        return 1

    bits = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = DURATION.search(line)
            if match:
                line = DURATION.sub(f"(DURATION {length})", line)
            match = BIT.search(line)
            if match:
                high, toggles = int(match.group(2)), int(match.group(4))
                if high == length and toggles == 1:
                    toggles = 0
                line = (line[:match.start()] + f"(T0 {length - high}) (T1 {high}){match.group(3)}(TC {toggles})"
                        + line[match.end():])
                bits += 1
            writer.write(line)
    print(f"saif_window: {bits} bits over {length} steps ({length / steps:.1f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
