# ----------------------------------------------------------------------
# arc_model.py          Bit-exact reference of arc_top at its ports
# ----------------------------------------------------------------------
import numpy as np

# ----------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------
TYPE_CONFIGURATION = 0x01
TYPE_REGISTER_READ = 0x02
TYPE_TILE          = 0x03

KIND_POINT         = 0x0
KIND_STATUS        = 0x1
KIND_ANSWER        = 0x2
KIND_CUT           = 0x3

REGISTER_ID          = 0x00
REGISTER_CONFIG      = 0x01
REGISTER_TILE_COUNT  = 0x02
REGISTER_ERROR_COUNT = 0x03
REGISTER_GEOMETRY    = 0x04

ID_VALUE           = 0x41524301
SLICES             = 4
DEFAULT_LANES      = 3

MAX_RECONSTRUCTED  = 512
MAX_ORIGINALS      = 2048
COUNT_LIMIT        = 1023
SUM_LIMIT          = 262143

MASK32             = (1 << 32) - 1
MASK64             = (1 << 64) - 1

CUT_WORD           = (KIND_CUT << 60) | 1

RESET_CONFIGURATION = {
    "cell_shift":      3,
    "weight_mode":     0,
    "forward_weight":  16,
    "backward_weight": 16,
}


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def morton_code(x, y, z):
    code = 0
    for i in range(10):
        code |= ((x >> i) & 1) << (3 * i)
        code |= ((y >> i) & 1) << (3 * i + 1)
        code |= ((z >> i) & 1) << (3 * i + 2)
    return code


# ----------------------------------------------------------------------
# Point and packet encoding
# ----------------------------------------------------------------------
def point_word(x, y, z, r=0, g=0, b=0, reserved=0):
    return (x | (y << 10) | (z << 20) | (r << 30) | (g << 38) | (b << 46)
            | ((reserved & 0x3FF) << 54))


def decode_point(word):
    return (field(word, 0, 10), field(word, 10, 10), field(word, 20, 10),
            field(word, 30, 8), field(word, 38, 8), field(word, 46, 8))


def pack_points(words, filler=0):
    """Pack 64-bit point words two to a beat; an odd list gets filler on top."""
    beats = []
    for i in range(0, len(words), 2):
        upper = words[i + 1] if i + 1 < len(words) else filler
        beats.append(words[i] | (upper << 64))
    return beats


def configuration_header(cell_shift, weight_mode, forward_weight,
                         backward_weight, ignored=0):
    return (TYPE_CONFIGURATION | (cell_shift << 8) | (weight_mode << 12)
            | (forward_weight << 16) | (backward_weight << 24)
            | (ignored << 32))


def configuration_packet(cell_shift, weight_mode, forward_weight,
                         backward_weight, ignored=0):
    header = configuration_header(cell_shift, weight_mode, forward_weight,
                                  backward_weight, ignored)
    return [(header, 1)]


def read_packet(address, ignored=0):
    return [(TYPE_REGISTER_READ | (address << 8) | (ignored << 16), 1)]


def tile_header(reconstructed_count, original_count, ignored=0):
    return (TYPE_TILE | (reconstructed_count << 8) | (original_count << 18)
            | (ignored << 30))


def tile_packet(reconstructed, originals, ignored=0, filler=0):
    """Build a tile packet from lists of 64-bit point words."""
    beats = [tile_header(len(reconstructed), len(originals), ignored)]
    beats += pack_points(reconstructed, filler)
    beats += pack_points(originals, filler)
    return [(beat, 1 if i == len(beats) - 1 else 0)
            for i, beat in enumerate(beats)]


def tile_length(reconstructed_count, original_count):
    return 1 + (reconstructed_count + 1) // 2 + (original_count + 1) // 2


# ----------------------------------------------------------------------
# Recoloring function
# ----------------------------------------------------------------------
def squared_distances(queries, points):
    difference = queries[:, None, :] - points[None, :, :]
    return np.einsum("ijk,ijk->ij", difference, difference)


def recolor(reconstructed, originals, colors, weight_mode, forward_weight,
            backward_weight):
    """Colors of the reconstructed points and the saturated flag.

    reconstructed and originals are integer arrays of shape (n, 3), colors
    has shape (O, 3). Both searches go over the whole tile, ties to the
    lower index.
    """
    reconstructed_count = len(reconstructed)
    original_count = len(originals)
    result = np.zeros((reconstructed_count, 3), dtype=np.int64)
    if reconstructed_count == 0:
        return result, False

    # backward search and accumulation
    counts = np.zeros(reconstructed_count, dtype=np.int64)
    sums = np.zeros((reconstructed_count, 3), dtype=np.int64)
    if original_count > 0:
        backward = squared_distances(originals, reconstructed)
        nearest = np.argmin(backward, axis=1)
        counts = np.bincount(nearest, minlength=reconstructed_count)
        for channel in range(3):
            sums[:, channel] = np.bincount(
                nearest, weights=colors[:, channel],
                minlength=reconstructed_count).astype(np.int64)
    saturated = bool((counts > COUNT_LIMIT).any() or (sums > SUM_LIMIT).any())
    counts = np.minimum(counts, COUNT_LIMIT)
    sums = np.minimum(sums, SUM_LIMIT)

    # forward search and color
    neighbours = min(3, original_count)
    forward_color = np.zeros((reconstructed_count, 3), dtype=np.int64)
    if neighbours > 0:
        forward = squared_distances(reconstructed, originals)
        order = np.argsort(forward, axis=1, kind="stable")[:, :neighbours]
        distances = np.take_along_axis(forward, order, axis=1)
        if weight_mode == 0:
            weights = 65536 // (distances + 1)
        else:
            weights = np.ones_like(distances)
        all_zero = (weights == 0).all(axis=1)
        weights[all_zero, :] = 1
        total = weights.sum(axis=1)
        for channel in range(3):
            weighted = (weights * colors[order, channel]).sum(axis=1)
            forward_color[:, channel] = (weighted + total // 2) // total

    # blend
    a = forward_weight if neighbours > 0 else 0
    b = backward_weight
    denominator = a + b * counts
    for channel in range(3):
        numerator = a * forward_color[:, channel] + b * sums[:, channel]
        safe = np.where(denominator == 0, 1, denominator)
        blended = np.minimum(255, (numerator + denominator // 2) // safe)
        result[:, channel] = np.where(denominator == 0,
                                      forward_color[:, channel], blended)
    return result, saturated


# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------
class ArcModel:
    """The engine from one reset on; the configuration may be given to
    continue after a reset that keeps it."""

    def __init__(self, lanes=DEFAULT_LANES, configuration=None):
        self.lanes = lanes
        self.configuration = dict(configuration or RESET_CONFIGURATION)
        self.tile_count = 0
        self.error_count = 0
        self.sequence = 0
        self.open_packet = []

    def run(self, beats):
        """Feed input beats; return the output words that they cause."""
        output = []
        for data, last in beats:
            self.open_packet.append(data & ((1 << 128) - 1))
            if last:
                output += self.packet(self.open_packet)
                self.open_packet = []
        return output

    def discard(self):
        self.error_count = (self.error_count + 1) & MASK32
        return []

    def take_sequence(self):
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF
        return sequence

    # A chunk is every beat up to and including the next tlast, which is
    # exactly the extent of a good packet and of every discard.
    def packet(self, beats):
        header = beats[0]
        kind = field(header, 0, 8)
        if kind == TYPE_CONFIGURATION:
            return self.configure(header, len(beats))
        if kind == TYPE_REGISTER_READ:
            return self.read(header, len(beats))
        if kind == TYPE_TILE:
            return self.tile(header, beats)
        return self.discard()

    def configure(self, header, length):
        cell_shift = field(header, 8, 4)
        weight_mode = field(header, 12, 2)
        if length != 1 or not 2 <= cell_shift <= 7 or weight_mode > 1:
            return self.discard()
        self.configuration = {
            "cell_shift":      cell_shift,
            "weight_mode":     weight_mode,
            "forward_weight":  field(header, 16, 8),
            "backward_weight": field(header, 24, 8),
        }
        return []

    def register_value(self, address):
        configuration = self.configuration
        if address == REGISTER_ID:
            return ID_VALUE
        if address == REGISTER_CONFIG:
            return (configuration["cell_shift"]
                    | (configuration["weight_mode"] << 4)
                    | (configuration["forward_weight"] << 8)
                    | (configuration["backward_weight"] << 16))
        if address == REGISTER_TILE_COUNT:
            return self.tile_count
        if address == REGISTER_ERROR_COUNT:
            return self.error_count
        if address == REGISTER_GEOMETRY:
            return self.lanes | (SLICES << 8)
        return None

    def read(self, header, length):
        if length != 1:
            return self.discard()
        address = field(header, 8, 8)
        value = self.register_value(address)
        unknown = value is None
        word = ((0 if unknown else value)
                | (address << 32)
                | (self.take_sequence() << 40)
                | (int(unknown) << 56)
                | (KIND_ANSWER << 60))
        return [(word, 1)]

    def tile(self, header, beats):
        reconstructed_count = field(header, 8, 10)
        original_count = field(header, 18, 12)
        if reconstructed_count > MAX_RECONSTRUCTED:
            return self.discard()
        if original_count > MAX_ORIGINALS:
            return self.discard()
        if len(beats) != tile_length(reconstructed_count, original_count):
            return self.discard()

        reconstructed_beats = (reconstructed_count + 1) // 2
        reconstructed = unpack_points(beats[1:1 + reconstructed_beats],
                                      reconstructed_count)
        originals = unpack_points(beats[1 + reconstructed_beats:],
                                  original_count)

        self.tile_count = (self.tile_count + 1) & MASK32
        sequence = self.take_sequence()
        configuration = self.configuration

        reconstructed_xyz = np.array([decode_point(w)[:3] for w in reconstructed],
                                     dtype=np.int64).reshape(-1, 3)
        original_points = np.array([decode_point(w) for w in originals],
                                   dtype=np.int64).reshape(-1, 6)
        colors, saturated = recolor(
            reconstructed_xyz, original_points[:, :3], original_points[:, 3:],
            configuration["weight_mode"], configuration["forward_weight"],
            configuration["backward_weight"])

        output = []
        for i in range(reconstructed_count):
            x, y, z = (int(v) for v in reconstructed_xyz[i])
            r, g, b = (int(v) for v in colors[i])
            output.append((point_word(x, y, z, r, g, b), 0))

        unsorted = not (in_morton_order(reconstructed)
                        and in_morton_order(originals))
        status = (sequence
                  | (reconstructed_count << 16)
                  | (original_count << 26)
                  | (int(saturated) << 48)
                  | (int(unsorted) << 49)
                  | (int(original_count == 0) << 50)
                  | (KIND_STATUS << 60))
        output.append((status, 1))
        return output


def unpack_points(beats, count):
    words = []
    for beat in beats:
        words.append(beat & MASK64)
        words.append((beat >> 64) & MASK64)
    return words[:count]


def in_morton_order(words):
    codes = [morton_code(*decode_point(w)[:3]) for w in words]
    return all(a <= b for a, b in zip(codes, codes[1:]))
