#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan_figures.py  Slice utilization and channels between slices
# ----------------------------------------------------------------------
"""Usage: floorplan_figures.py utilization DEF LEF... [--target PCT] [--window PCT] [--halo UM]
       floorplan_figures.py channels DEF LEF... [--block NAME] [--limit UM]

A LEF given as TECH.tcl stands for the cell and macro LEFs of that
technology set-up."""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW       = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def lef_paths(paths):
    """LEF files, with a technology set-up's lists in place of its name."""
    result = []
    for path in paths:
        if not path.endswith(".tcl"):
            result.append(path)
            continue
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*set\s+tech\((cell_lefs|macro_lefs)\)\s+\{(.*)\}", line)
                if match:
                    result.extend(match.group(2).split())
    return result


def read_lefs(paths):
    """Size in um and class of every macro in the LEF files."""
    masters = {}
    for path in lef_paths(paths):
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    masters[name] = {"class": None, "size": None}
                elif name and fields[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = fields[1].rstrip(";")
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                    name = None
    return masters


def read_def(path):
    """Units, rows and components of a DEF. Components may span lines."""
    units = None
    rows = []
    components = []
    expected = None
    pending = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    raise ValueError(f"{path}: unreadable row: {line.strip()}")
                rows.append(tuple(int(value) for value in match.groups()))
            elif line.startswith("COMPONENTS"):
                expected = int(line.split()[1])
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                break
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending)
                    if not match:
                        raise ValueError(f"{path}: unreadable component: {pending.strip()[:80]}")
                    name, master, rest = match.groups()
                    place = PLACEMENT.search(rest)
                    location = None
                    if place:
                        location = (int(place.group(2)), int(place.group(3)), place.group(4))
                    components.append((name, master, location))
                    pending = ""
    if units is None or expected is None or in_components:
        raise ValueError(f"{path}: no units or no complete COMPONENTS section")
    if len(components) != expected:
        raise ValueError(f"{path}: {len(components)} components where the header says {expected}")
    return units, rows, components


def footprint(master, location, units):
    """Box in DEF units of a placed instance; a turn by 90 degrees swaps its sides."""
    width, height = master["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def union_area(boxes):
    """Area of the union of boxes, on the grid of their edges."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        cx = (xs[i] + xs[i + 1]) / 2
        for j in range(len(ys) - 1):
            cy = (ys[j] + ys[j + 1]) / 2
            if any(box[0] < cx < box[2] and box[1] < cy < box[3] for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def option(argv, name, default):
    if name in argv:
        index = argv.index(name)
        value = argv[index + 1]
        del argv[index:index + 2]
        return value
    return default


# ----------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------

def utilization(def_path, lef_paths, target, window, halo_um):
    masters = read_lefs(lef_paths)
    units, rows, components = read_def(def_path)
    if not rows:
        raise ValueError(f"{def_path}: no rows, so no core")

    # Core from the rows' extent, the top row as high as the row pitch
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    if pitch <= 0:
        raise ValueError(f"{def_path}: a single row, so no row height")
    core = (min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[4] for row in rows), heights[-1] + pitch)

    halo = round(halo_um * units)
    cell_area = 0
    cells = 0
    kept = []
    missing = set()
    for name, master_name, location in components:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            missing.add(master_name)
            continue
        if master["class"] == "BLOCK":
            if location is None:
                raise ValueError(f"{def_path}: macro {name} is not placed")
            x0, y0, x1, y1 = footprint(master, location, units)
            box = (max(core[0], x0 - halo), max(core[1], y0 - halo),
                   min(core[2], x1 + halo), min(core[3], y1 + halo))
            if box[2] > box[0] and box[3] > box[1]:
                kept.append(box)
        elif master["class"] == "CORE" and not PHYSICAL.match(master_name):
            cells += 1
            cell_area += master["size"][0] * master["size"][1]
    if missing:
        raise ValueError(f"no LEF size for {len(missing)} masters, first {sorted(missing)[0]}")

    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    kept_area = union_area(kept) / units ** 2
    free_area = core_area - kept_area
    share = 100.0 * cell_area / free_area
    passed = abs(share - target) <= window
    print(f"{'PASS' if passed else 'FAIL'}  utilization  {share:.2f}%  target {target:.0f}% +/- {window:g}  "
          f"cells {cells} of {cell_area:.1f} um2  core {core_area:.1f} um2  macros and halos {kept_area:.1f} um2  "
          f"({len(kept)} macros, {halo_um:g} um halos)  ({def_path})")
    return passed


# ----------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------

def channels(def_path, lef_paths, block, limit):
    masters = read_lefs(lef_paths)
    if block not in masters or masters[block]["size"] is None:
        raise ValueError(f"no LEF size for {block}")
    units, rows, components = read_def(def_path)

    boxes = []
    for name, master_name, location in components:
        if master_name != block:
            continue
        if location is None:
            raise ValueError(f"{def_path}: {name} is not placed")
        boxes.append((name, footprint(masters[block], location, units)))
    if len(boxes) < 2:
        raise ValueError(f"{def_path}: {len(boxes)} instances of {block}, no channel to measure")

    # Channel to the next slice east that overlaps in height
    passed = True
    found = 0
    for name, box in sorted(boxes, key=lambda entry: entry[1][0]):
        east = [(other, obox) for other, obox in boxes
                if obox[0] >= box[2] and min(box[3], obox[3]) > max(box[1], obox[1])]
        if not east:
            continue
        other, obox = min(east, key=lambda entry: entry[1][0])
        gap = (obox[0] - box[2]) / units
        found += 1
        verdict = gap <= limit
        passed &= verdict
        print(f"{'PASS' if verdict else 'FAIL'}  channel  {name}-{other}  {gap:.3f} um  limit {limit:g} um")
    if found == 0:
        print(f"FAIL  channel  no two instances of {block} stand side by side")
        return False
    return passed


def main(argv):
    if len(argv) < 3 or argv[0] not in ("utilization", "channels"):
        print(__doc__)
        return 2
    what = argv.pop(0)
    try:
        if what == "utilization":
            target = float(option(argv, "--target", "62"))
            window = float(option(argv, "--window", "3"))
            halo = float(option(argv, "--halo", "2"))
            passed = utilization(argv[0], argv[1:], target, window, halo)
        else:
            block = option(argv, "--block", "arc_slice")
            limit = float(option(argv, "--limit", "12"))
            passed = channels(argv[0], argv[1:], block, limit)
    except (OSError, ValueError, TypeError) as error:
        print(f"FAIL  {what}  cannot measure: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
