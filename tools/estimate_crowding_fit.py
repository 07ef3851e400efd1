#!/usr/bin/env python3
# ----------------------------------------------------------------------
# estimate_crowding_fit.py   laypnr crowding factors fitted to extraction
# ----------------------------------------------------------------------
"""Usage: estimate_crowding_fit.py --estimates DIR --def ROUTED.def --spef EXTRACTED.spef
                   --lef TECH.lef --rc FLOW_RC.tcl --layers M2,M3,...
                   [--write OUT.tcl --origin TEXT]"""

# laypnr's global-route estimate multiplies a layer's capacitance per um
# by its lone factor on the part of a wire that it reads as lone, and by
# its crowded factor on the rest. Its default factors, about 0.7 and 1.64
# on every layer, come on top of layer values that were fitted to
# extraction at the layout's real density, so the crowding is counted
# twice. The estimates of estimate_crowding_fit.tcl give each signal
# net's lone and crowded length on each layer, and the extracted
# capacitance of every signal net is fitted as the flow's per-um value of
# each layer times both lengths, each with a factor of its own. Clock
# nets and nets under a non-default rule are left out, as in the layer
# RC fit.

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "checks"))
from layer_rc import read_flow_rc, read_routes, read_spef, read_via_layers  # noqa: E402

UNIT_CAPACITANCE = 0.2   # fF per um on every layer in the estimates
MIN_FIT = 0.9            # least R2 of the fit that factors are written from
MAX_TOTAL = 0.05         # largest share by which the fitted total may miss extraction
FACTOR_RANGE = (0.05, 5.0)


def fit(options):
    layers = options.layers.split(",")
    units, routed, skipped = read_routes(options.def_file, read_via_layers(options.lef, options.def_file))
    extracted = read_spef(options.spef)
    flow = read_flow_rc(options.rc)
    missing = [layer for layer in layers if "c" not in flow.get(layer, {})]
    if missing:
        raise ValueError(f"no flow capacitance for {' '.join(missing)}")
    values = numpy.array([flow[layer]["c"] for layer in layers])

    # Lone and whole length of each net on each layer, in um
    estimate = {}
    for name in ["none"] + [f"{layer}_{kind}" for layer in layers for kind in ("lone", "whole")]:
        path = os.path.join(options.estimates, f"{name}.spef")
        estimate[name] = read_spef(path)
    nets = sorted(name for name in routed if name in extracted and name in estimate["none"])
    if len(nets) < 0.9 * len(routed):
        raise ValueError(f"only {len(nets)} of {len(routed)} routed signal nets have an estimate")
    base = numpy.array([estimate["none"][net][0] for net in nets])
    lone = numpy.column_stack([[estimate[f"{layer}_lone"][net][0] for net in nets] for layer in layers])
    whole = numpy.column_stack([[estimate[f"{layer}_whole"][net][0] for net in nets] for layer in layers])
    lone = (lone - base[:, None]) / UNIT_CAPACITANCE
    whole = (whole - base[:, None]) / UNIT_CAPACITANCE
    crowded = whole - lone
    target = numpy.array([extracted[net][0] for net in nets])

    matrix = numpy.column_stack([lone * values, crowded * values])
    factors, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    predicted = matrix @ factors
    r2 = 1.0 - ((target - predicted) ** 2).sum() / ((target - target.mean()) ** 2).sum()

    default = numpy.column_stack([lone * values, crowded * values]) @ numpy.concatenate(
        [numpy.ones(len(layers)), numpy.ones(len(layers))])
    share = crowded.sum(axis=0) / whole.sum(axis=0)
    lone_factor = factors[:len(layers)]
    crowded_factor = factors[len(layers):]
    mean_factor = lone_factor * (1.0 - share) + crowded_factor * share
    return dict(layers=layers, nets=len(nets), skipped=skipped, r2=r2, share=share,
                lone=lone_factor, crowded=crowded_factor, mean=mean_factor,
                total=predicted.sum() / target.sum(), plain=default.sum() / target.sum())


def write(path, origin, result):
    lines = [
        "# ----------------------------------------------------------------------",
        "# estimate_crowding.tcl  laypnr crowding factors fitted to extraction",
        "# ----------------------------------------------------------------------",
        "# Generated, do not edit. Written by make estimate-crowding-fit, which runs",
        "# tools/estimate_crowding_fit.py on the routed slice",
        f"# ({origin}).",
        "",
        "# Lone and crowded factors of each layer's capacitance",
    ]
    for layer, lone, crowded in zip(result["layers"], result["lone"], result["crowded"]):
        lines.append(f"set_layer_rc -layer {layer} -crowding {{{lone:.3f} {crowded:.3f}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--estimates", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--rc", action="append", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--write")
    parser.add_argument("--origin", default="inputs not named")
    options = parser.parse_args(argv)

    try:
        result = fit(options)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  estimate_crowding  cannot fit: {error}")
        return 1

    print(f"{result['nets']} signal nets ({result['skipped']} clock or rule nets left out), R2 {result['r2']:.3f}")
    print("Layer  Crowded share  Lone factor  Crowded factor  Mean factor")
    for index, layer in enumerate(result["layers"]):
        print(f"{layer:<6} {result['share'][index]:13.3f}  {result['lone'][index]:11.3f}  "
              f"{result['crowded'][index]:14.3f}  {result['mean'][index]:11.3f}")
    print(f"capacitance of all signal nets against extraction: {result['plain']:.3f} without crowding, "
          f"{result['total']:.3f} with the fitted factors")

    failures = []
    if result["r2"] < MIN_FIT:
        failures.append(f"R2 {result['r2']:.3f} under {MIN_FIT}")
    if abs(result["total"] - 1.0) > MAX_TOTAL:
        failures.append(f"fitted total {result['total']:.3f} of extraction")
    for layer, lone, crowded in zip(result["layers"], result["lone"], result["crowded"]):
        if not (FACTOR_RANGE[0] <= lone <= FACTOR_RANGE[1] and FACTOR_RANGE[0] <= crowded <= FACTOR_RANGE[1]):
            failures.append(f"{layer} factors {lone:.3f} and {crowded:.3f} outside {FACTOR_RANGE}")
    if failures:
        print("FAIL  estimate_crowding  " + ", ".join(failures))
        return 1
    if options.write:
        write(options.write, options.origin, result)
        print(f"PASS  estimate_crowding  written to {options.write}")
    else:
        print("PASS  estimate_crowding")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
