#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_rc.py           Flow layer RC against extraction, per layer
# ----------------------------------------------------------------------
"""Usage: layer_rc.py --def ROUTED.def --spef EXTRACTED.spef [--def ... --spef ...]
                   --rc FLOW_RC.tcl [--rc MORE.tcl]
                   --lef TECH.lef --layers M2,M3,... [--limit PCT] [--table OUT.txt]
                   [--write-rc OUT.tcl --origin TEXT]"""

# Each routed signal net's extracted capacitance and summed resistance
# are fitted, by non-negative least squares over all nets, as per-um
# values of each metal layer times the net's length on it. Resistance
# also takes a value per via of each cut layer. Capacitance takes none,
# because the flow's estimate has no via capacitance and a via term
# would take up the capacitance of the layers that the vias join. The
# fitted per-um values stand for what extraction gives on this block's wiring and are set against the flow's
# set_layer_rc values. Clock nets and nets under a non-default rule are
# left out, since the flow estimates them apart. With --write-rc the
# fitted values are written as the flow's own layer RC file.

import argparse
import re
import sys
import textwrap

import numpy

MIN_SHARE = 0.002   # a layer with less of the wire length is listed, not fitted
MIN_FIT = 0.9       # least R2 of either fit that the flow's values are written from
MIN_VIAS = 1000     # a cut with fewer vias keeps the platform's value


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_via_layers(lef_path, def_path):
    """Cut layer of every via of the technology LEF and the DEF."""
    cuts = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "VIA":
                name = fields[1]
            elif name and len(fields) >= 2 and fields[0] == "LAYER" and re.match(r"^V\d+", fields[1]):
                cuts[name] = fields[1].rstrip(";")
            elif name and len(fields) >= 2 and fields[0] == "END" and fields[1] == name:
                name = None
    in_vias = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("VIAS"):
                in_vias = True
            elif line.startswith("END VIAS"):
                break
            elif in_vias:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", line) or \
                    re.search(r"\+\s*RECT\s+(V\d+)", line)
                if name and match:
                    cuts[name] = match.group(1)
    return cuts


def read_routes(def_path, via_cuts):
    """Length in DEF units on each layer and vias on each cut, per signal net."""
    nets = {}
    skipped = 0
    units = None
    in_nets = False
    record = ""

    def finish(text):
        nonlocal skipped
        match = re.match(r"^\s*-\s+(\S+)", text)
        if not match:
            return
        name = match.group(1).replace("\\", "")
        if "+ USE CLOCK" in text or "NONDEFAULTRULE" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
            skipped += 1
            return
        lengths = {}
        vias = {}
        for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", text)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            point = None
            index = 1
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    closing = tokens.index(")", index)
                    values = tokens[index + 1:closing]
                    index = closing + 1
                    if len(values) < 2:
                        continue
                    x = point[0] if values[0] == "*" and point else values[0]
                    y = point[1] if values[1] == "*" and point else values[1]
                    if x == "*" or y == "*":
                        raise ValueError(f"net {name}: a starred point with no point before it")
                    x, y = int(x), int(y)
                    if point is not None:
                        lengths[layer] = lengths.get(layer, 0) + abs(x - point[0]) + abs(y - point[1])
                    point = (x, y)
                elif token in ("RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    # A patch or a jump carries no length of its own
                    if token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                        index += 2
                    elif token == "RECT":
                        closing = tokens.index(")", index)
                        index = closing + 1
                    elif token == "VIRTUAL":
                        closing = tokens.index(")", index)
                        values = tokens[index + 2:closing]
                        point = (int(values[0]) if values[0] != "*" else point[0],
                                 int(values[1]) if values[1] != "*" else point[1])
                        index = closing + 1
                    else:
                        index += 1
                elif token in via_cuts:
                    cut = via_cuts[token]
                    vias[cut] = vias.get(cut, 0) + 1
                    index += 1
                elif re.match(r"^-?\d+$", token) or token == ";":
                    index += 1
                else:
                    raise ValueError(f"net {name}: unknown word '{token}' in its routing")
        if lengths or vias:
            nets[name] = (lengths, vias)

    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                if record:
                    finish(record)
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- ") and record:
                    finish(record)
                    record = ""
                record += " " + stripped
                if stripped.endswith(";"):
                    finish(record)
                    record = ""
    if units is None or not in_nets:
        raise ValueError(f"{def_path}: no units or no NETS section")
    return units, nets, skipped


def read_spef(spef_path):
    """Total capacitance in fF and summed resistance in ohms per net."""
    scale_c = None
    scale_r = None
    names = {}
    totals = {}
    net = None
    section = None
    unit_c = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    unit_r = {"OHM": 1.0, "KOHM": 1e3}
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale_c = float(fields[1]) * unit_c[fields[2].upper()]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                scale_r = float(fields[1]) * unit_r[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                totals[net] = [float(fields[2]) * scale_c, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif section == "map" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * scale_r
                elif fields:
                    raise ValueError(f"{spef_path}: resistor line not understood: {line.strip()}")
    if scale_c is None or scale_r is None:
        raise ValueError(f"{spef_path}: no C_UNIT or R_UNIT")
    return totals


def read_flow_rc(paths):
    """Per-layer values of the flow's set_layer_rc commands; the last one set wins."""
    values = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if not line.strip().startswith("set_layer_rc") or "-layer" not in line:
                    continue
                layer = re.search(r"-layer\s+(\S+)", line).group(1)
                entry = values.setdefault(layer, {})
                resistance = re.search(r"-resistance\s+(\S+)", line)
                capacitance = re.search(r"-capacitance\s+(\S+)", line)
                if resistance:
                    entry["r"] = float(resistance.group(1))
                if capacitance:
                    entry["c"] = float(capacitance.group(1))
    return values


# ----------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------

def nnls(matrix, target, iterations=200):
    """Least squares with non-negative values, by the active-set method."""
    columns = matrix.shape[1]
    free = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    gradient = matrix.T @ (target - matrix @ solution)
    for _ in range(iterations):
        if free.all() or gradient[~free].max(initial=0) <= 1e-12 * abs(gradient).max(initial=1):
            break
        candidate = numpy.where(~free, gradient, -numpy.inf).argmax()
        free[candidate] = True
        while True:
            trial = numpy.zeros(columns)
            trial[free] = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
            if (trial[free] > 0).all():
                solution = trial
                break
            blocked = free & (trial <= 0)
            steps = solution[blocked] / (solution[blocked] - trial[blocked])
            step = steps.min() if steps.size else 0.0
            solution = solution + step * (trial - solution)
            free &= solution > 1e-15
            solution[~free] = 0.0
        gradient = matrix.T @ (target - matrix @ solution)
    return solution


def fit(nets, totals, units, layers, cuts, which):
    names = [name for name in nets if name in totals]
    matrix = numpy.zeros((len(names), len(layers) + len(cuts)))
    target = numpy.zeros(len(names))
    for row, name in enumerate(names):
        lengths, vias = nets[name]
        for column, layer in enumerate(layers):
            matrix[row, column] = lengths.get(layer, 0) / units
        for column, cut in enumerate(cuts):
            matrix[row, len(layers) + column] = vias.get(cut, 0)
        target[row] = totals[name][which]
    solution = nnls(matrix, target)
    residual = target - matrix @ solution
    spread = ((target - target.mean()) ** 2).sum()
    determination = 1.0 - (residual ** 2).sum() / spread if spread > 0 else 0.0
    return solution, determination, len(names)


# ----------------------------------------------------------------------
# Flow values
# ----------------------------------------------------------------------
# The fitted values go to the flow in the library's units, kilohm and fF
# per um. The placement estimate takes one value for every signal wire,
# so it gets the fitted values weighted by this block's wire on each
# judged layer.

def write_flow_rc(path, origin, judged, layers, cuts, resistance, capacitance, wire, via_counts):
    note = ("Generated, do not edit. Written by make layer-rc-fit, which runs "
            f"scripts/checks/layer_rc.py --write-rc on routed layouts of the slice ({origin}).")
    lines = ["# " + "-" * 70,
             f"# {'layer_rc.tcl':<21} Signal layer RC fitted to the slice's extraction",
             "# " + "-" * 70]
    lines += ["# " + line for line in textwrap.wrap(note, 70)]
    lines += ["", "# Signal layers"]
    total = 0.0
    weighted_r = 0.0
    weighted_c = 0.0
    for layer in judged:
        column = layers.index(layer)
        r_kohm = resistance[column] / 1000.0
        lines.append(f"set_layer_rc -layer {layer} -resistance {r_kohm:.5E} -capacitance {capacitance[column]:.5E}")
        total += wire[layer]
        weighted_r += wire[layer] * r_kohm
        weighted_c += wire[layer] * capacitance[column]
    written = [cut for cut in cuts if via_counts.get(cut, 0) >= MIN_VIAS and resistance[len(layers) + cuts.index(cut)] > 0]
    if written:
        lines += ["", "# Vias"]
        for cut in written:
            r_kohm = resistance[len(layers) + cuts.index(cut)] / 1000.0
            lines.append(f"set_layer_rc -via {cut} -resistance {r_kohm:.5E}")
    lines += ["", "# Placement estimate",
              f"set_wire_rc -signal -resistance {weighted_r / total:.5E} -capacitance {weighted_c / total:.5E}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_paths", required=True, action="append")
    parser.add_argument("--spef", dest="spef_paths", required=True, action="append")
    parser.add_argument("--rc", required=True, action="append")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--table")
    parser.add_argument("--write-rc")
    parser.add_argument("--origin", default="inputs not named")
    options = parser.parse_args(argv)
    judged = options.layers.split(",")

    if len(options.def_paths) != len(options.spef_paths):
        print(f"FAIL  layer_rc  {len(options.def_paths)} DEFs against {len(options.spef_paths)} SPEFs")
        return 1

    # Several layouts are fitted together, each net a row of its own
    nets = {}
    totals = {}
    skipped = 0
    units = None
    try:
        flow = read_flow_rc(options.rc)
        for index, (def_path, spef_path) in enumerate(zip(options.def_paths, options.spef_paths)):
            via_cuts = read_via_layers(options.lef, def_path)
            layout_units, layout_nets, layout_skipped = read_routes(def_path, via_cuts)
            layout_totals = read_spef(spef_path)
            if units is not None and layout_units != units:
                raise ValueError(f"{def_path}: {layout_units} units a micron where the first DEF has {units}")
            units = layout_units
            skipped += layout_skipped
            found = [name for name in layout_nets if name in layout_totals]
            if len(found) < 0.95 * len(layout_nets) or not found:
                print(f"FAIL  layer_rc  {len(found)} of {len(layout_nets)} routed nets of {def_path} found in {spef_path}")
                return 1
            for name in found:
                nets[(index, name)] = layout_nets[name]
                totals[(index, name)] = layout_totals[name]
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  layer_rc  cannot read the inputs: {error}")
        return 1
    matched = list(nets)

    wire = {}
    for lengths, _ in nets.values():
        for layer, length in lengths.items():
            wire[layer] = wire.get(layer, 0) + length / units
    total_wire = sum(wire.values())
    layers = sorted((layer for layer in wire if wire[layer] >= MIN_SHARE * total_wire),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    cuts = sorted({cut for _, vias in nets.values() for cut in vias})

    capacitance, c_fit, count = fit(nets, totals, units, layers, [], 0)
    resistance, r_fit, _ = fit(nets, totals, units, layers, cuts, 1)

    lines = [f"{len(matched)} routed signal nets of {len(options.def_paths)} layout(s) fitted "
             f"({skipped} clock or rule nets left out), "
             f"R2 {c_fit:.4f} for capacitance and {r_fit:.4f} for resistance",
             f"{'layer':<6} {'wire_um':>10} {'flow_r':>10} {'rcx_r':>10} {'r_pct':>7} "
             f"{'flow_c':>10} {'rcx_c':>10} {'c_pct':>7}  verdict",
             "(r in ohm/um, c in fF/um; pct is flow against extraction)"]
    failed = False
    for layer in sorted(set(judged) | set(layers), key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        length = wire.get(layer, 0.0)
        if layer not in layers:
            verdict = "FAIL no wire to fit" if layer in judged else "info no wire to fit"
            failed |= layer in judged
            lines.append(f"{layer:<6} {length:>10.1f} {'-':>10} {'-':>10} {'-':>7} {'-':>10} {'-':>10} {'-':>7}  {verdict}")
            continue
        column = layers.index(layer)
        rcx_r = resistance[column]
        rcx_c = capacitance[column]
        flow_r = flow.get(layer, {}).get("r")
        flow_c = flow.get(layer, {}).get("c")
        if flow_r is None or flow_c is None or rcx_r <= 0 or rcx_c <= 0:
            verdict = "FAIL no flow value or no fit"
            failed |= layer in judged
            lines.append(f"{layer:<6} {length:>10.1f} {'-':>10} {rcx_r * 1:>10.4f} {'-':>7} {'-':>10} {rcx_c:>10.4f} {'-':>7}  {verdict}")
            continue
        # The flow's values are in the library's units, kilohm and fF per um
        flow_r_ohm = flow_r * 1000.0
        r_pct = 100.0 * (flow_r_ohm - rcx_r) / rcx_r
        c_pct = 100.0 * (flow_c - rcx_c) / rcx_c
        passed = abs(r_pct) <= options.limit and abs(c_pct) <= options.limit
        if layer in judged:
            failed |= not passed
            verdict = "PASS" if passed else "FAIL"
        else:
            verdict = "info"
        lines.append(f"{layer:<6} {length:>10.1f} {flow_r_ohm:>10.3f} {rcx_r:>10.3f} {r_pct:>+7.1f} "
                     f"{flow_c:>10.4f} {rcx_c:>10.4f} {c_pct:>+7.1f}  {verdict}")
    via_counts = {}
    for _, vias in nets.values():
        for cut, number in vias.items():
            via_counts[cut] = via_counts.get(cut, 0) + number
    for column, cut in enumerate(cuts):
        lines.append(f"{cut:<6} via: {resistance[len(layers) + column]:.3f} ohm a cut over {via_counts[cut]} vias "
                     "(fitted, not judged)")
    lines.append(f"{'FAIL' if failed else 'PASS'}  layer_rc  layers {','.join(judged)} within {options.limit:g}%")
    text = "\n".join(lines)
    print(text)
    if options.table:
        with open(options.table, "w") as handle:
            handle.write(text + "\n")

    # The verdict above judges the values in force before the fit, so a
    # written file stands on the fit's own quality alone
    if options.write_rc:
        unfitted = [layer for layer in judged
                    if layer not in layers or resistance[layers.index(layer)] <= 0 or capacitance[layers.index(layer)] <= 0]
        if unfitted or min(c_fit, r_fit) < MIN_FIT:
            print(f"FAIL  layer_rc  no values written: layers without a fit {','.join(unfitted) or 'none'}, "
                  f"R2 {c_fit:.4f} and {r_fit:.4f} against at least {MIN_FIT}")
            return 1
        write_flow_rc(options.write_rc, options.origin, judged, layers, cuts, resistance, capacitance, wire, via_counts)
        print(f"layer_rc: values of {','.join(judged)} written to {options.write_rc}")
        return 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
