# ----------------------------------------------------------------------
# workload.py           Reference workload tiles and plane tiles
# ----------------------------------------------------------------------
import numpy as np

import arc_model

WORKLOAD_SEED      = 20261222
WORKLOAD_TILES     = 8
QUANTIZATION_STEP  = 4
TARGET_PER_CELL    = 5.0

PLANE_LEVEL        = 65
PLANE_CELL_SHIFTS  = (2, 3)


# ----------------------------------------------------------------------
# Ordering, packing and colors
# ----------------------------------------------------------------------
def morton_codes(points):
    points = np.asarray(points, dtype=np.int64)
    codes = np.zeros(len(points), dtype=np.int64)
    for i in range(10):
        for axis in range(3):
            codes |= ((points[:, axis] >> i) & 1) << (3 * i + axis)
    return codes


def morton_sort(points, colors=None):
    order = np.argsort(morton_codes(points), kind="stable")
    if colors is None:
        return points[order]
    return points[order], colors[order]


def to_words(points, colors=None, reserved=None):
    words = []
    for i, (x, y, z) in enumerate(np.asarray(points, dtype=np.int64)):
        r, g, b = (0, 0, 0) if colors is None else (int(c) for c in colors[i])
        extra = 0 if reserved is None else int(reserved[i])
        words.append(arc_model.point_word(int(x), int(y), int(z), r, g, b, extra))
    return words


def smooth_colors(rng, points, noise=6.0):
    """Colors that vary slowly over the surface, with sensor noise."""
    points = np.asarray(points, dtype=np.float64)
    base = rng.uniform(60, 190, size=3)
    colors = np.zeros((len(points), 3))
    for channel in range(3):
        direction = rng.normal(size=3)
        direction /= np.linalg.norm(direction)
        wavelength = rng.uniform(30, 90)
        phase = rng.uniform(0, 2 * np.pi)
        wave = np.sin(2 * np.pi * (points @ direction) / wavelength + phase)
        colors[:, channel] = base[channel] + 55 * wave
    colors += rng.normal(scale=noise, size=colors.shape)
    return np.clip(np.rint(colors), 0, 255).astype(np.int64)


# ----------------------------------------------------------------------
# Surface tiles
# ----------------------------------------------------------------------
def surface_samples(rng, extent=110.0, spacing=0.45):
    """Integer points of one smooth height field, axes shuffled."""
    u, v = np.meshgrid(np.arange(0, extent, spacing), np.arange(0, extent, spacing))
    u = u.ravel()
    v = v.ravel()
    height = np.zeros_like(u)
    for _ in range(3):
        amplitude = rng.uniform(3, 10)
        wavelength = rng.uniform(45, 140)
        angle = rng.uniform(0, 2 * np.pi)
        phase = rng.uniform(0, 2 * np.pi)
        along = u * np.cos(angle) + v * np.sin(angle)
        height += amplitude * np.sin(2 * np.pi * along / wavelength + phase)
    height += rng.uniform(-0.3, 0.3) * u + rng.uniform(-0.3, 0.3) * v

    surface = np.stack([u, v, height + extent / 2], axis=1)
    surface = surface[:, rng.permutation(3)]
    origin = rng.integers(40, 1024 - 40 - int(extent) * 2, size=3)
    points = np.rint(surface + origin).astype(np.int64)
    points = points[((points >= 0) & (points <= 1023)).all(axis=1)]
    return np.unique(points, axis=0)


def surface_tile(rng, reconstructed_count=512, original_count=2048,
                 step=QUANTIZATION_STEP):
    """One tile: originals on a surface and the coder's merged voxels."""
    samples = surface_samples(rng)
    voxels = samples // step
    occupied, inverse = np.unique(voxels, axis=0, return_inverse=True)
    inverse = inverse.ravel()

    # keep the voxels nearest the patch centre, as a tile cut would
    centre = occupied.mean(axis=0)
    distance = ((occupied - centre) ** 2).sum(axis=1)
    chosen = np.argsort(distance, kind="stable")[:reconstructed_count]
    keep = np.isin(inverse, chosen)
    candidates = samples[keep]
    picked = rng.choice(len(candidates), size=original_count, replace=False)
    originals = candidates[np.sort(picked)]
    colors = smooth_colors(rng, originals)

    reconstructed = occupied[chosen] * step + step // 2
    reconstructed = morton_sort(reconstructed)
    originals, colors = morton_sort(originals, colors)
    return reconstructed, originals, colors


def originals_per_cell(tiles, cell_shift):
    per_tile = []
    for _, originals, _ in tiles:
        cells = np.unique(originals >> cell_shift, axis=0)
        per_tile.append(len(originals) / len(cells))
    return float(np.mean(per_tile))


def host_cell_shift(tiles):
    """The cell size whose mean fill is nearest five originals a cell."""
    fills = {shift: originals_per_cell(tiles, shift) for shift in range(2, 8)}
    return min(fills, key=lambda shift: abs(fills[shift] - TARGET_PER_CELL)), fills


def reference_workload(seed=WORKLOAD_SEED, tiles=WORKLOAD_TILES):
    rng = np.random.default_rng(seed)
    generated = [surface_tile(rng) for _ in range(tiles)]
    cell_shift, fills = host_cell_shift(generated)
    return generated, cell_shift, fills


# ----------------------------------------------------------------------
# Planes
# ----------------------------------------------------------------------
def plane_tile(rng, normal_axis, level=PLANE_LEVEL, base=(200, 300)):
    """Originals on a 2-unit grid and reconstructed points on a 4-unit grid
    in one plane normal to an axis; each reconstructed point sits between
    four originals."""
    in_plane = [axis for axis in range(3) if axis != normal_axis]

    def grid(columns, rows, pitch, offset):
        i, j = np.meshgrid(np.arange(columns), np.arange(rows))
        points = np.zeros((columns * rows, 3), dtype=np.int64)
        points[:, normal_axis] = level
        points[:, in_plane[0]] = base[0] + offset + pitch * i.ravel()
        points[:, in_plane[1]] = base[1] + offset + pitch * j.ravel()
        return points

    originals = grid(64, 32, 2, 0)
    reconstructed = grid(32, 16, 4, 1)
    colors = smooth_colors(rng, originals)
    reconstructed = morton_sort(reconstructed)
    originals, colors = morton_sort(originals, colors)
    return reconstructed, originals, colors


def plane_tiles(seed=WORKLOAD_SEED + 1):
    """Walls and floors normal to x, y and z at two cell sizes."""
    rng = np.random.default_rng(seed)
    tiles = []
    for cell_shift in PLANE_CELL_SHIFTS:
        for normal_axis in range(3):
            tiles.append((cell_shift, normal_axis, plane_tile(rng, normal_axis)))
    return tiles
