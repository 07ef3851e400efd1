#!/usr/bin/env python3
# ----------------------------------------------------------------------
# icg_models.py         Clock-gate models for every gate size a netlist uses
# ----------------------------------------------------------------------
"""Usage: icg_models.py OUT.v NETLIST.v ..."""

# The kit's Liberty describes its clock gates by a state table that the
# cell-model writer leaves out, and repair resizes the gates into every
# drive and flavour. Each size gets the same latch-based model.

import re
import sys

MODEL = """module {name} (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    names = set()
    for path in argv[1:]:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(ICG\w+_ASAP7_75t_(?:L|R|SL))\s", line)
                if match:
                    names.add(match.group(1))
    with open(argv[0], "w") as handle:
        handle.write("// Clock-gate models written by scripts/checks/icg_models.py\n\n")
        for name in sorted(names):
            handle.write(MODEL.format(name=name) + "\n")
    print(f"icg_models: {len(names)} clock-gate sizes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
