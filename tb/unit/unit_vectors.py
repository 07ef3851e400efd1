#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_vectors.py        Vectors for the accumulator and blend units
# ----------------------------------------------------------------------
"""Write the unit vectors of acc_update and blend_out into tests/cases.

The expected values come from the formulas of the interface specification,
sections 6.2 to 6.4, written out again below. Run from the repository root:

    python3 tb/unit/unit_vectors.py
"""

import os
import random

COUNT_MAX = 1023
SUM_MAX = 262143
ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", ".."))


# ----------------------------------------------------------------------
# Formulas
# ----------------------------------------------------------------------

def forward_color(weight_mode, count, dists, colors):
    if count == 0:
        return [0, 0, 0]
    if weight_mode == 1:
        weights = [1] * count
    else:
        weights = [65536 // (dists[k] + 1) for k in range(count)]
    if all(w == 0 for w in weights):
        weights = [1] * count
    total = sum(weights)
    result = []
    for c in range(3):
        numerator = sum(weights[k] * colors[k][c] for k in range(count))
        result.append((numerator + total // 2) // total)
    return result


def blend(count, forward_weight, backward_weight, forward, acc_count, acc_sums):
    a = forward_weight if count >= 1 else 0
    b = backward_weight
    d = a + b * acc_count
    if d == 0:
        return list(forward)
    return [min(255, (a * forward[c] + b * acc_sums[c] + d // 2) // d) for c in range(3)]


def accumulate(hits):
    """hits: list of colors (r, g, b). Returns count, sums and whether a clamp acted."""
    count = min(len(hits), COUNT_MAX)
    sums = []
    clamped = len(hits) > COUNT_MAX
    for c in range(3):
        total = sum(h[c] for h in hits)
        clamped = clamped or total > SUM_MAX
        sums.append(min(total, SUM_MAX))
    return count, sums, clamped


# ----------------------------------------------------------------------
# Blend vectors
# ----------------------------------------------------------------------

def random_acc(rng, style):
    """Accumulator contents that acc_update can hold."""
    if style == "empty":
        return 0, [0, 0, 0]
    if style == "full":
        hits = rng.choice([COUNT_MAX, 1024, 1100, 2048])
        color = [rng.choice([0, 255, rng.randrange(256)]) for _ in range(3)]
        return accumulate([color] * hits)[:2]
    if style == "saturated":
        return COUNT_MAX, [SUM_MAX, rng.randrange(SUM_MAX + 1), 255 * COUNT_MAX]
    n = rng.choice([1, 2, 3, rng.randrange(1, 20), rng.randrange(1, COUNT_MAX + 1)])
    sums = []
    for _ in range(3):
        pick = rng.random()
        if pick < 0.15:
            sums.append(0)
        elif pick < 0.3:
            sums.append(255 * n)
        else:
            sums.append(rng.randrange(255 * n + 1))
    return n, sums


def random_dist(rng, style):
    if style == "zero":
        return 0
    if style == "far":
        return rng.randrange(65536, 1 << 22)
    if style == "edge":
        return rng.choice([1, 2, 3, 65534, 65535, 65536, (1 << 22) - 1, 255 * 255, 256 * 256 - 2])
    if style == "near":
        return rng.randrange(0, 300)
    return rng.randrange(0, 1 << rng.choice([4, 8, 12, 16, 17, 22]))


def point(rng, index, config, count=None, dist_style=None, acc_style=None, color_style=None):
    weight_mode, forward_weight, backward_weight = config
    if count is None:
        count = rng.choice([0, 1, 2, 3, 3, 3])
    styles = ["zero", "far", "edge", "near", "random"]
    dists = sorted(random_dist(rng, dist_style or rng.choice(styles)) for _ in range(3))
    if color_style == "white":
        colors = [[255, 255, 255] for _ in range(3)]
    elif color_style == "black":
        colors = [[0, 0, 0] for _ in range(3)]
    else:
        colors = [[rng.randrange(256) for _ in range(3)] for _ in range(3)]
    acc_count, acc_sums = random_acc(rng, acc_style or rng.choice(
        ["empty", "normal", "normal", "normal", "full", "saturated"]))
    coords = rng.randrange(1 << 30)
    forward = forward_color(weight_mode, count, dists, colors)
    result = blend(count, forward_weight, backward_weight, forward, acc_count, acc_sums)
    word = coords | (result[0] << 30) | (result[1] << 38) | (result[2] << 46)
    record = word
    record |= acc_sums[2] << 64
    record |= acc_sums[1] << 82
    record |= acc_sums[0] << 100
    record |= acc_count << 118
    packed_colors = 0
    packed_dists = 0
    for k in range(3):
        packed_colors |= (colors[k][0] | (colors[k][1] << 8) | (colors[k][2] << 16)) << (24 * k)
        packed_dists |= dists[k] << (22 * k)
    record |= packed_colors << 128
    record |= packed_dists << 200
    record |= count << 266
    record |= index << 268
    record |= coords << 277
    return record


def blend_tiles(rng):
    tiles = []
    # Directed tiles: every weight mode, zero weights, K of 0 to 3, far and coincident
    directed = [
        ((0, 16, 16), {}),
        ((1, 16, 16), {}),
        ((0, 0, 0), {}),
        ((1, 0, 0), {}),
        ((0, 0, 16), {}),
        ((0, 16, 0), {}),
        ((0, 255, 255), {}),
        ((1, 255, 1), {}),
        ((0, 16, 16), {"dist_style": "zero"}),
        ((0, 16, 16), {"dist_style": "far"}),
        ((0, 16, 16), {"dist_style": "edge"}),
        ((0, 0, 16), {"count": 0}),
        ((0, 16, 16), {"count": 0, "acc_style": "empty"}),
        ((0, 0, 255), {"acc_style": "full", "color_style": "white"}),
        ((0, 0, 255), {"acc_style": "saturated"}),
        ((0, 255, 0), {"color_style": "white", "dist_style": "near"}),
        ((1, 1, 255), {"acc_style": "full"}),
    ]
    for config, options in directed:
        points = []
        for index in range(rng.choice([5, 12, 24])):
            chosen = dict(options)
            if "count" not in chosen:
                chosen["count"] = index % 4
            points.append(point(rng, index, config, **chosen))
        tiles.append((config, points))
    tiles.append(((0, 16, 16), []))
    tiles.append(((0, 16, 16), [point(rng, 0, (0, 16, 16), count=3)]))
    # Random tiles
    for _ in range(24):
        config = (rng.randrange(2), rng.choice([0, 1, 16, 255, rng.randrange(256)]),
                  rng.choice([0, 1, 16, 255, rng.randrange(256)]))
        size = rng.choice([0, 1, 2, 7, 40, 100])
        tiles.append((config, [point(rng, index, config) for index in range(size)]))
    # One full tile
    tiles.append(((0, 16, 16), [point(rng, index, (0, 16, 16)) for index in range(512)]))
    return tiles


def write_blend(rng, folder):
    tiles = blend_tiles(rng)
    with open(os.path.join(folder, "tiles.hex"), "w") as tiles_file, \
            open(os.path.join(folder, "points.hex"), "w") as points_file:
        for (weight_mode, forward_weight, backward_weight), points in tiles:
            header = len(points) | (backward_weight << 10) | (forward_weight << 18) | (weight_mode << 26)
            tiles_file.write(f"{header:07x}\n")
            for record in points:
                points_file.write(f"{record:077x}\n")
        tiles_file.write(f"{1 << 27:07x}\n")
    return len(tiles), sum(len(points) for _, points in tiles)


# ----------------------------------------------------------------------
# Accumulator vectors
# ----------------------------------------------------------------------

OP_UPDATE = 0
OP_CLEAR = 1
OP_CHECK = 2
OP_END = 3


def acc_tiles(rng):
    tiles = []
    # Back-to-back hits on one entry, and hits two and three updates apart
    updates = []
    for gap_pattern in ([0] * 8, [1] * 8, [2] * 8, [3] * 8, [0, 1, 2, 0, 0, 3, 1, 0]):
        for gap in gap_pattern:
            updates.append((gap, 5, [rng.randrange(256) for _ in range(3)]))
            updates.append((0, rng.choice([4, 6, 9, 133]), [rng.randrange(256) for _ in range(3)]))
            updates.append((gap, 5, [rng.randrange(256) for _ in range(3)]))
    tiles.append(updates)
    # Alternating entries of one bank and of different banks
    tiles.append([(0, rng.choice([8, 12, 16, 9]), [rng.randrange(256) for _ in range(3)])
                  for _ in range(300)])
    # Count reaches 1023 exactly without a clamp
    tiles.append([(0, 77, [255, 255, 255]) for _ in range(COUNT_MAX)])
    # Count and sums clamp
    tiles.append([(rng.choice([0, 0, 1]), 300, [255, 200, rng.randrange(256)])
                  for _ in range(1400)]
                 + [(0, 301, [1, 2, 3]) for _ in range(10)])
    # Random updates over the whole range, with gaps
    for _ in range(3):
        hot = [rng.randrange(512) for _ in range(4)]
        tiles.append([(rng.choice([0, 0, 0, 1, 2, 5]),
                       rng.choice(hot) if rng.random() < 0.5 else rng.randrange(512),
                       [rng.randrange(256) for _ in range(3)]) for _ in range(1500)])
    # Nothing at all
    tiles.append([])
    return tiles


def write_acc(rng, folder):
    tiles = acc_tiles(rng)
    ops = []
    expected = []
    for updates in tiles:
        ops.append((OP_CLEAR, 0, 0, [0, 0, 0]))
        hits = [[] for _ in range(512)]
        for gap, index, color in updates:
            ops.append((OP_UPDATE, gap, index, color))
            hits[index].append(color)
        ops.append((OP_CHECK, 0, 0, [0, 0, 0]))
        saturated = 0
        for index in range(512):
            count, sums, clamped = accumulate(hits[index])
            saturated |= clamped
            expected.append(count | (sums[0] << 10) | (sums[1] << 28) | (sums[2] << 46))
        expected.append(saturated)
    # An update taken just before a clear is lost with the tile
    ops.append((OP_CLEAR, 0, 0, [0, 0, 0]))
    ops.append((OP_UPDATE, 0, 3, [9, 9, 9]))
    ops.append((OP_CLEAR, 0, 0, [0, 0, 0]))
    ops.append((OP_CHECK, 0, 0, [0, 0, 0]))
    expected.extend([0] * 512 + [0])
    ops.append((OP_END, 0, 0, [0, 0, 0]))
    with open(os.path.join(folder, "ops.hex"), "w") as ops_file:
        for op, gap, index, color in ops:
            record = (op << 40) | (gap << 33) | (index << 24) | color[0] | (color[1] << 8) | (color[2] << 16)
            ops_file.write(f"{record:011x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as expected_file:
        for entry in expected:
            expected_file.write(f"{entry:016x}\n")
    return len(tiles) + 1, sum(1 for op in ops if op[0] == OP_UPDATE)


def main():
    rng = random.Random(20261222)
    blend_folder = os.path.join(ROOT, "tests", "cases", "unit_blend")
    acc_folder = os.path.join(ROOT, "tests", "cases", "unit_acc")
    os.makedirs(blend_folder, exist_ok=True)
    os.makedirs(acc_folder, exist_ok=True)
    tiles, points = write_blend(rng, blend_folder)
    print(f"unit_blend: {tiles} tiles, {points} points")
    tiles, updates = write_acc(rng, acc_folder)
    print(f"unit_acc: {tiles} tiles, {updates} updates")


if __name__ == "__main__":
    main()
