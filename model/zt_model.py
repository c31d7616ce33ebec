#!/usr/bin/env python3
# ============================================================================
# zt_model.py  Transaction-level reference model of the slice
# ============================================================================

import argparse
import random
import struct
import sys
from dataclasses import dataclass, field

# ============================================================================
# Encodings
# ============================================================================

NEVER         = 0
LESS          = 1
EQUAL         = 2
LESS_EQUAL    = 3
GREATER       = 4
NOT_EQUAL     = 5
GREATER_EQUAL = 6
ALWAYS        = 7

FUNCTION_NAMES = ("never", "less", "equal", "less-equal",
                  "greater", "not-equal", "greater-equal", "always")

EXPORT_NONE          = 0
EXPORT_GREATER_EQUAL = 1
EXPORT_LESS_EQUAL    = 2
EXPORT_ANY           = 3

EXPORT_NAMES = ("none", "greater-equal", "less-equal", "any")

PLUS_INFINITY  = 0x7F800000
MINUS_INFINITY = 0xFF800000
PLUS_ZERO      = 0x00000000
MINUS_ZERO     = 0x80000000
QUIET_NAN      = 0x7FC00000
ONE            = 0x3F800000

# Value of every pixel of the L2 before a case writes it
CLEAR_DEPTH = ONE

TILE_BYTES = 256
BEAT_BYTES = 32
ADDRESS_MASK = (1 << 40) - 1

# Planted faults, each breaking one rule so that a check can be seen to fail
FAULTS = {
    "signed-zero":       "compare orders -0 below +0",
    "less-equal-edge":   "less-equal rejects when lo equals the maximum",
    "export-range":      "greater-equal export widens like export none",
    "widen-side":        "less and less-equal widen the maximum",
    "fill-replace":      "fill replaces the bound instead of widening it",
    "nan-flag":          "export modes do not set the NaN flag",
    "early-before-fill": "early reject is enabled before the fill",
    "write-enable":      "golden buffer ignores the write enable",
    "quad-layout":       "quad record swaps position and coverage",
    "pipe-hash":         "pipe hash leaves out t[5:4]",
    "beat-order":        "L2 beat puts position 2k+1 in the low half",
}

fault = None

# ============================================================================
# D32F values
# ============================================================================


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def order_key(bits):
    magnitude = bits & 0x7FFFFFFF
    if bits & 0x80000000:
        if magnitude == 0 and fault == "signed-zero":
            return -1
        return -magnitude
    return magnitude


def compare(function, source, stored):
    if function == NEVER:
        return False
    if function == ALWAYS:
        return True
    if is_nan(source) or is_nan(stored):
        return function == NOT_EQUAL
    a = order_key(source)
    b = order_key(stored)
    if function == LESS:
        return a < b
    if function == EQUAL:
        return a == b
    if function == LESS_EQUAL:
        return a <= b
    if function == GREATER:
        return a > b
    if function == NOT_EQUAL:
        return a != b
    return a >= b


def lower(a, b):
    return a if order_key(a) <= order_key(b) else b


def higher(a, b):
    return a if order_key(a) >= order_key(b) else b


def neighbour(bits, step):
    """Next representable value in the order, step +1 or -1, NaN excluded."""
    key = order_key(bits) + step
    if key > order_key(PLUS_INFINITY) or key < order_key(MINUS_INFINITY):
        return bits
    if key >= 0:
        return key
    return 0x80000000 | -key


# ============================================================================
# Quads and records
# ============================================================================


@dataclass
class Quad:
    tile: int = 0
    position: int = 0
    coverage: int = 0xF
    function: int = LESS
    write_enable: int = 1
    export_mode: int = EXPORT_NONE
    depth: list = field(default_factory=lambda: [ONE] * 4)
    quad_id: int = 0
    lane: int = 0
    live: int = 0xF
    exported: list = None
    delay: int = 0
    duplicate_delay: int = None

    def can_write(self):
        return self.write_enable == 1 and self.coverage != 0

    def source(self, pixel):
        if self.export_mode == EXPORT_NONE:
            return self.depth[pixel]
        return self.exported[pixel]


def source_range(quad, pixel):
    z = quad.depth[pixel]
    if quad.export_mode in (EXPORT_NONE, EXPORT_GREATER_EQUAL):
        lo = z
    else:
        lo = MINUS_INFINITY
    if quad.export_mode in (EXPORT_NONE, EXPORT_LESS_EQUAL):
        hi = z
    else:
        hi = PLUS_INFINITY
    return lo, hi


def source_allowed(quad, pixel, value):
    z = quad.depth[pixel]
    if quad.export_mode == EXPORT_NONE:
        return value == z
    if quad.export_mode == EXPORT_GREATER_EQUAL:
        return compare(GREATER_EQUAL, value, z)
    if quad.export_mode == EXPORT_LESS_EQUAL:
        return compare(LESS_EQUAL, value, z)
    return True


def bound_broken_mask(quad):
    if quad.export_mode == EXPORT_NONE:
        return 0
    mask = 0
    for pixel in range(4):
        if not source_allowed(quad, pixel, quad.exported[pixel]):
            mask |= 1 << pixel
    return mask


# Field order from bit 0, with sizes, of each record
QUAD_FIELDS = [("depth", 128), ("tile", 30), ("quad_id", 20),
               ("position", 4), ("coverage", 4), ("function", 3),
               ("write_enable", 1), ("export_mode", 2)]
NOTICE_FIELDS = [("tag", 12), ("mask", 4)]
EXPORT_FIELDS = [("tag", 12), ("live", 4), ("depth", 128)]
PASS_MASK_FIELDS = [("quad_id", 20), ("mask", 4)]


def field_offsets(fields):
    if fault == "quad-layout" and fields is QUAD_FIELDS:
        fields = list(fields)
        fields[3], fields[4] = fields[4], fields[3]
    offsets = {}
    offset = 0
    for name, size in fields:
        offsets[name] = (offset, size)
        offset += size
    return offsets


def pack_depths(depths):
    word = 0
    for pixel, bits in enumerate(depths):
        word |= (bits & 0xFFFFFFFF) << (32 * pixel)
    return word


def unpack_depths(word):
    return [(word >> (32 * pixel)) & 0xFFFFFFFF for pixel in range(4)]


def pack_record(fields, values):
    record = 0
    for name, (offset, size) in field_offsets(fields).items():
        value = values[name]
        if value >> size:
            raise ValueError(f"{name} = {value:#x} does not fit {size} bits")
        record |= value << offset
    return record


def unpack_record(fields, record):
    values = {}
    for name, (offset, size) in field_offsets(fields).items():
        values[name] = (record >> offset) & ((1 << size) - 1)
    return values


def pack_quad(quad):
    values = {name: getattr(quad, name) for name, _ in QUAD_FIELDS}
    values["depth"] = pack_depths(quad.depth)
    return pack_record(QUAD_FIELDS, values)


def unpack_quad(record):
    values = unpack_record(QUAD_FIELDS, record)
    values["depth"] = unpack_depths(values["depth"])
    return Quad(**values)


def pack_notice(tag, mask):
    return pack_record(NOTICE_FIELDS, {"tag": tag, "mask": mask})


def pack_export(tag, live, depths):
    return pack_record(EXPORT_FIELDS,
                       {"tag": tag, "live": live, "depth": pack_depths(depths)})


def pack_pass_mask(quad_id, mask):
    return pack_record(PASS_MASK_FIELDS, {"quad_id": quad_id, "mask": mask})


# ============================================================================
# Distribution and L2 layout
# ============================================================================


def pipe_of(tile):
    hashed = (tile & 3) ^ ((tile >> 2) & 3)
    if fault != "pipe-hash":
        hashed ^= (tile >> 4) & 3
    return hashed


def pixel_xy(position, pixel):
    """Pixel coordinates inside the 8x8 tile."""
    return 2 * (position % 4) + pixel % 2, 2 * (position // 4) + pixel // 2


def tile_address(base, tile):
    return (base + TILE_BYTES * tile) & ADDRESS_MASK


def beat_address(base, tile, beat):
    return (tile_address(base, tile) + BEAT_BYTES * beat) & ADDRESS_MASK


def tile_to_beats(quads):
    """Sixteen quad words of a tile to its eight 256-bit L2 beats."""
    beats = []
    for beat in range(8):
        low, high = quads[2 * beat], quads[2 * beat + 1]
        if fault == "beat-order":
            low, high = high, low
        beats.append(pack_depths(low) | pack_depths(high) << 128)
    return beats


def beats_to_tile(beats):
    quads = []
    for word in beats:
        quads.append(unpack_depths(word & ((1 << 128) - 1)))
        quads.append(unpack_depths(word >> 128))
    return quads


# ============================================================================
# Tile bound and early test
# ============================================================================


@dataclass
class TileBound:
    minimum: int = PLUS_INFINITY
    maximum: int = MINUS_INFINITY
    nan: bool = False
    early_enabled: bool = False

    def widen(self, low, high):
        if low is not None:
            self.minimum = lower(self.minimum, low)
        if high is not None:
            self.maximum = higher(self.maximum, high)

    def contains(self, bits):
        if is_nan(bits):
            return self.nan
        return (order_key(self.minimum) <= order_key(bits)
                <= order_key(self.maximum))


WIDEN_LOW = {LESS, LESS_EQUAL, NOT_EQUAL, ALWAYS}
WIDEN_HIGH = {GREATER, GREATER_EQUAL, NOT_EQUAL, ALWAYS}


def quad_value_range(quad):
    values = [quad.depth[pixel] for pixel in range(4)
              if quad.coverage >> pixel & 1 and not is_nan(quad.depth[pixel])]
    low = high = None
    if values:
        low = values[0]
        high = values[0]
        for bits in values[1:]:
            low = lower(low, bits)
            high = higher(high, bits)
    mode = quad.export_mode
    if fault == "export-range" and mode == EXPORT_GREATER_EQUAL:
        mode = EXPORT_NONE
    if mode in (EXPORT_LESS_EQUAL, EXPORT_ANY):
        low = MINUS_INFINITY
    if mode in (EXPORT_GREATER_EQUAL, EXPORT_ANY):
        high = PLUS_INFINITY
    return low, high


def widen_by_quad(bound, quad):
    if not quad.can_write():
        return
    low, high = quad_value_range(quad)
    widen_low = WIDEN_LOW
    widen_high = WIDEN_HIGH
    if fault == "widen-side":
        widen_low = {NOT_EQUAL, ALWAYS}
        widen_high = WIDEN_HIGH | {LESS, LESS_EQUAL}
    bound.widen(low if quad.function in widen_low else None,
                high if quad.function in widen_high else None)
    if quad.function in (NOT_EQUAL, ALWAYS):
        covered_nan = any(quad.coverage >> pixel & 1
                          and is_nan(quad.depth[pixel]) for pixel in range(4))
        exports = quad.export_mode != EXPORT_NONE and fault != "nan-flag"
        if covered_nan or exports:
            bound.nan = True


def widen_by_fill(bound, depths):
    if fault == "fill-replace":
        bound.minimum = PLUS_INFINITY
        bound.maximum = MINUS_INFINITY
        bound.nan = False
    for bits in depths:
        if is_nan(bits):
            bound.nan = True
        else:
            bound.widen(bits, bits)
    bound.early_enabled = True


def pixel_rejected(quad, pixel, bound):
    z = quad.depth[pixel]
    lo, hi = source_range(quad, pixel)
    plain_nan = quad.export_mode == EXPORT_NONE and is_nan(z)
    function = quad.function
    if function == NEVER:
        return True
    if function == LESS:
        return compare(GREATER_EQUAL, lo, bound.maximum) or plain_nan
    if function == LESS_EQUAL:
        edge = GREATER_EQUAL if fault == "less-equal-edge" else GREATER
        return compare(edge, lo, bound.maximum) or plain_nan
    if function == GREATER:
        return compare(LESS_EQUAL, hi, bound.minimum) or plain_nan
    if function == GREATER_EQUAL:
        return compare(LESS, hi, bound.minimum) or plain_nan
    if function == EQUAL:
        return (compare(LESS, hi, bound.minimum)
                or compare(GREATER, lo, bound.maximum) or plain_nan)
    if function == NOT_EQUAL:
        return (quad.export_mode == EXPORT_NONE and not is_nan(z)
                and compare(EQUAL, bound.minimum, z)
                and compare(EQUAL, bound.maximum, z) and not bound.nan)
    return False


def early_mask(quad, bound, early_enable=True):
    if quad.function == NEVER:
        return 0
    enabled = early_enable and (bound.early_enabled
                                or fault == "early-before-fill")
    if not enabled:
        return quad.coverage
    mask = 0
    for pixel in range(4):
        covered = quad.coverage >> pixel & 1
        if covered and not pixel_rejected(quad, pixel, bound):
            mask |= 1 << pixel
    return mask


# ============================================================================
# Golden depth buffer
# ============================================================================


class DepthBuffer:
    """Depth of every pixel, written by quads in acceptance order."""

    def __init__(self, clear=CLEAR_DEPTH):
        self.clear = clear
        self.tiles = {}

    def quad_word(self, tile, position):
        cleared = [[self.clear] * 4 for _ in range(16)]
        words = self.tiles.setdefault(tile, cleared)
        return words[position]

    def tile_depths(self, tile):
        words = self.tiles.get(tile)
        if words is None:
            return [self.clear] * 64
        return [bits for word in words for bits in word]

    def apply(self, quad, early=None):
        """Final test and write of one quad; returns its pass mask."""
        word = self.quad_word(quad.tile, quad.position)
        mask = quad.coverage if early is None else early & quad.coverage
        if quad.export_mode != EXPORT_NONE:
            mask &= quad.live
        passed = 0
        for pixel in range(4):
            if not mask >> pixel & 1:
                continue
            if compare(quad.function, quad.source(pixel), word[pixel]):
                passed |= 1 << pixel
                if quad.write_enable or fault == "write-enable":
                    word[pixel] = quad.source(pixel)
        return passed


# ============================================================================
# Case files
# ============================================================================


def parse_case(path):
    """Quads of a directed case file, in acceptance order."""
    quads = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].split()
            if not text:
                continue
            if len(text) not in (11, 17, 18):
                raise ValueError(f"{path}:{number}: 11, 17 or 18 fields")
            quad = Quad(lane=int(text[0]), tile=int(text[1], 16),
                        position=int(text[2], 16), coverage=int(text[3], 16),
                        function=int(text[4]), write_enable=int(text[5]),
                        export_mode=int(text[6]),
                        depth=[int(word, 16) for word in text[7:11]],
                        quad_id=len(quads))
            if quad.export_mode != EXPORT_NONE:
                if len(text) == 11:
                    raise ValueError(f"{path}:{number}: no return given")
                quad.live = int(text[11], 16)
                quad.exported = [int(word, 16) for word in text[12:16]]
                quad.delay = int(text[16])
                if len(text) == 18:
                    quad.duplicate_delay = int(text[17])
            elif len(text) != 11:
                raise ValueError(f"{path}:{number}: return given without export")
            quads.append(quad)
    return quads


def replay(path):
    quads = parse_case(path)
    buffer = DepthBuffer()
    touched = []
    for quad in quads:
        mask = buffer.apply(quad)
        broken = bound_broken_mask(quad)
        note = f"  bound broken on {broken:x}" if broken else ""
        print(f"quad {quad.quad_id:3d}  pipe {pipe_of(quad.tile)}  "
              f"pass {mask:x}{note}")
        if (quad.tile, quad.position) not in touched:
            touched.append((quad.tile, quad.position))
    for tile, position in touched:
        word = buffer.quad_word(tile, position)
        text = " ".join(f"{bits:08x}" for bits in word)
        print(f"tile {tile:08x} position {position:x}  {text}")
    return 0


# ============================================================================
# Self-check
# ============================================================================

CORNERS = [
    PLUS_ZERO, MINUS_ZERO, PLUS_INFINITY, MINUS_INFINITY,
    QUIET_NAN, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
    0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF,
    0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF,
    ONE, 0xBF800000, 0x3F000000, 0x3F000001, 0x3EFFFFFF,
]


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def random_depth(rng, nan_share=0.05):
    choice = rng.random()
    if choice < nan_share:
        return rng.choice([QUIET_NAN, 0x7F800001, 0xFFC00000])
    if choice < 0.45:
        return rng.choice([bits for bits in CORNERS if not is_nan(bits)])
    if choice < 0.75:
        return to_bits(rng.choice([0.0, 0.25, 0.5, 0.75, 1.0, -0.5]))
    return to_bits(rng.uniform(-1.0, 2.0))


def random_quad(rng, tile=0):
    quad = Quad(tile=tile, position=rng.randrange(16),
                coverage=rng.randrange(16), function=rng.randrange(8),
                write_enable=int(rng.random() < 0.8),
                export_mode=rng.choice([0, 0, 1, 2, 3]),
                depth=[random_depth(rng) for _ in range(4)])
    if quad.export_mode != EXPORT_NONE:
        quad.live = rng.randrange(16)
        quad.exported = [random_export(rng, quad, pixel) for pixel in range(4)]
        for pixel in range(4):
            if quad.exported[pixel] is None:
                quad.exported[pixel] = quad.depth[pixel]
                quad.live &= ~(1 << pixel)
    return quad


def random_export(rng, quad, pixel):
    """Exported depth inside the declared bound of the pixel, if any."""
    lo, hi = source_range(quad, pixel)
    if quad.export_mode == EXPORT_ANY and rng.random() < 0.1:
        return QUIET_NAN
    if is_nan(lo) or is_nan(hi):
        return None
    candidates = [lo, hi, neighbour(lo, 1), neighbour(hi, -1)]
    candidates += [bits for bits in CORNERS if not is_nan(bits)]
    candidates += [random_depth(rng, 0.0) for _ in range(4)]
    inside = [bits for bits in candidates if source_allowed(quad, pixel, bits)]
    return rng.choice(inside)


def check_compare(rng, count):
    values = CORNERS + [rng.getrandbits(32) for _ in range(count)]
    for source in values:
        for stored in rng.sample(values, 24) + CORNERS:
            a, b = to_float(source), to_float(stored)
            host = (False, a < b, a == b, a <= b, a > b, a != b, a >= b, True)
            for function in range(8):
                expect(compare(function, source, stored) == host[function],
                       f"compare {FUNCTION_NAMES[function]} "
                       f"{source:08x} {stored:08x}")


def stored_candidates(bound, rng):
    values = [bound.minimum, bound.maximum, neighbour(bound.minimum, 1),
              neighbour(bound.maximum, -1)]
    values += CORNERS + [random_depth(rng, 0.0) for _ in range(6)]
    inside = [bits for bits in values if bound.contains(bits)]
    if bound.nan:
        inside.append(QUIET_NAN)
    return inside


def source_candidates(quad, pixel, rng):
    z = quad.depth[pixel]
    lo, hi = source_range(quad, pixel)
    values = [z, lo, hi, neighbour(z, 1), neighbour(z, -1), QUIET_NAN]
    values += CORNERS + [random_depth(rng, 0.0) for _ in range(4)]
    return [bits for bits in values if source_allowed(quad, pixel, bits)]


def random_bound(rng):
    bound = TileBound(early_enabled=True)
    for _ in range(rng.randrange(4)):
        bits = random_depth(rng, 0.0)
        bound.widen(bits, bits)
    bound.nan = rng.random() < 0.2
    return bound


def check_early_rules(rng, count):
    for _ in range(count):
        quad = random_quad(rng)
        quad.coverage = 0xF
        bound = random_bound(rng)
        if rng.random() < 0.3:
            z = quad.depth[0]
            if not is_nan(z):
                bound = TileBound(minimum=z, maximum=z, early_enabled=True)
        mask = early_mask(quad, bound)
        stored = stored_candidates(bound, rng)
        for pixel in range(4):
            if mask >> pixel & 1:
                continue
            for value in source_candidates(quad, pixel, rng):
                for bits in stored:
                    expect(not compare(quad.function, value, bits),
                           f"{FUNCTION_NAMES[quad.function]} "
                           f"export {EXPORT_NAMES[quad.export_mode]} "
                           f"z {quad.depth[pixel]:08x} rejected against "
                           f"[{bound.minimum:08x}, {bound.maximum:08x}] "
                           f"nan {bound.nan:d}, passes with source "
                           f"{value:08x} stored {bits:08x}")


EARLY_TABLE = [
    (LESS, EXPORT_NONE, 0x3F666666, True),
    (LESS, EXPORT_NONE, 0x3F4CCCCD, False),
    (LESS_EQUAL, EXPORT_NONE, 0x3F666666, False),
    (LESS_EQUAL, EXPORT_NONE, 0x3F733333, True),
    (GREATER, EXPORT_NONE, 0x3F000000, True),
    (GREATER, EXPORT_NONE, 0x3F19999A, False),
    (GREATER_EQUAL, EXPORT_NONE, 0x3F000000, False),
    (GREATER_EQUAL, EXPORT_NONE, 0x3ECCCCCD, True),
    (EQUAL, EXPORT_NONE, 0x3ECCCCCD, True),
    (EQUAL, EXPORT_NONE, 0x3F333333, False),
    (EQUAL, EXPORT_NONE, 0x3F733333, True),
    (NOT_EQUAL, EXPORT_NONE, 0x3F333333, False),
    (LESS, EXPORT_GREATER_EQUAL, 0x3F733333, True),
    (LESS, EXPORT_LESS_EQUAL, 0x3F733333, False),
    (GREATER, EXPORT_LESS_EQUAL, 0x3ECCCCCD, True),
    (GREATER, EXPORT_GREATER_EQUAL, 0x3ECCCCCD, False),
    (LESS, EXPORT_NONE, QUIET_NAN, True),
    (LESS, EXPORT_ANY, QUIET_NAN, False),
    (NEVER, EXPORT_NONE, 0x3F333333, True),
    (ALWAYS, EXPORT_NONE, 0x3F733333, False),
]


def check_early_table():
    for function, mode, z, rejected in EARLY_TABLE:
        quad = Quad(function=function, export_mode=mode, depth=[z] * 4)
        bound = TileBound(minimum=0x3F000000, maximum=0x3F666666,
                          early_enabled=True)
        expect((early_mask(quad, bound) == 0) == rejected,
               f"{FUNCTION_NAMES[function]} export {EXPORT_NAMES[mode]} "
               f"z {z:08x} against [0.5, 0.9]")
    quad = Quad(function=NOT_EQUAL, depth=[0x3F333333] * 4)
    bound = TileBound(minimum=0x3F333333, maximum=0x3F333333,
                      early_enabled=True)
    expect(early_mask(quad, bound) == 0, "not-equal against a single value")
    bound.nan = True
    expect(early_mask(quad, bound) == 0xF, "not-equal with the NaN flag set")
    bound.nan = False
    expect(early_mask(quad, bound, early_enable=False) == 0xF,
           "early_enable cleared")


def check_tile_sequences(rng, count, length=40):
    for _ in range(count):
        nan_share = rng.choice([0.0, 0.05])
        l2_data = [random_depth(rng, nan_share) for _ in range(64)]
        buffer = DepthBuffer()
        buffer.tiles[0] = [l2_data[4 * word:4 * word + 4] for word in range(16)]
        bound = TileBound()
        fill_at = rng.randrange(length)
        for index in range(length):
            if index == fill_at:
                widen_by_fill(bound, l2_data)
            quad = random_quad(rng)
            mask = early_mask(quad, bound)
            if not bound.early_enabled:
                expected = 0 if quad.function == NEVER else quad.coverage
                expect(mask == expected, "pixel rejected before the fill")
            word = list(buffer.quad_word(0, quad.position))
            widen_by_quad(bound, quad)
            passed = buffer.apply(quad, mask)
            exact = buffer_pass(quad, word)
            expect(passed == exact & mask,
                   "pass mask is not the early mask and the exact test")
            expect(exact & quad.coverage & ~mask == 0,
                   f"quad {index} ({FUNCTION_NAMES[quad.function]}, export "
                   f"{EXPORT_NAMES[quad.export_mode]}) rejected pixels "
                   f"{exact & ~mask:x} that pass")
            if bound.early_enabled:
                for bits in buffer.tile_depths(0):
                    expect(bound.contains(bits),
                           f"stored {bits:08x} outside [{bound.minimum:08x}, "
                           f"{bound.maximum:08x}] nan {bound.nan:d} after "
                           f"quad {index} ({FUNCTION_NAMES[quad.function]}, "
                           f"export {EXPORT_NAMES[quad.export_mode]})")


def buffer_pass(quad, word):
    mask = quad.coverage
    if quad.export_mode != EXPORT_NONE:
        mask &= quad.live
    passed = 0
    for pixel in range(4):
        if mask >> pixel & 1 and compare(quad.function, quad.source(pixel),
                                         word[pixel]):
            passed |= 1 << pixel
    return passed


def check_golden_buffer(rng, count):
    for _ in range(count):
        quads = [random_quad(rng, tile=rng.randrange(2)) for _ in range(30)]
        for quad in quads:
            quad.position = rng.randrange(2)
        buffer = DepthBuffer()
        masks = [buffer.apply(quad) for quad in quads]
        for tile in range(2):
            for position in range(2):
                for pixel in range(4):
                    depth = CLEAR_DEPTH
                    for quad, mask in zip(quads, masks):
                        if (quad.tile, quad.position) != (tile, position):
                            continue
                        enabled = quad.coverage
                        if quad.export_mode != EXPORT_NONE:
                            enabled &= quad.live
                        passes = (enabled >> pixel & 1 == 1 and compare(
                            quad.function, quad.source(pixel), depth))
                        expect(passes == (mask >> pixel & 1 == 1),
                               "pass mask differs from the per-pixel fold")
                        if passes and quad.write_enable:
                            depth = quad.source(pixel)
                    final = buffer.quad_word(tile, position)[pixel]
                    expect(final == depth,
                           f"pixel {pixel} of tile {tile} position {position} "
                           f"holds {final:08x}, last write was {depth:08x}")


def check_records(rng):
    quad_fields = {"depth": (0, 128), "tile": (128, 30), "quad_id": (158, 20),
                   "position": (178, 4), "coverage": (182, 4),
                   "function": (186, 3), "write_enable": (189, 1),
                   "export_mode": (190, 2)}
    for name, (offset, size) in quad_fields.items():
        ones = (1 << size) - 1
        quad = Quad(coverage=0, function=0, write_enable=0, depth=[0] * 4)
        if name == "depth":
            quad.depth = [0xFFFFFFFF] * 4
        else:
            setattr(quad, name, ones)
        expect(pack_quad(quad) == ones << offset, f"quad field {name}")
    expect(pack_notice(0xABC, 0x5) == 0x5ABC, "notice record")
    expect(pack_export(0x123, 0xA, [1, 2, 3, 4]) ==
           0xA123 | 1 << 16 | 2 << 48 | 3 << 80 | 4 << 112, "export record")
    expect(pack_pass_mask(0xFFFFF, 0x9) == 0x9FFFFF, "pass-mask record")
    for _ in range(200):
        quad = random_quad(rng)
        quad.tile = rng.getrandbits(30)
        quad.quad_id = rng.getrandbits(20)
        copy = unpack_quad(pack_quad(quad))
        for name, _ in QUAD_FIELDS:
            expect(getattr(copy, name) == getattr(quad, name),
                   f"quad field {name} round trip")


def check_distribution():
    expect([pipe_of(tile) for tile in (0x00, 0x05, 0x12, 0x36, 0x3F)] ==
           [0, 0, 3, 0, 3], "pipe hash values")
    for tile in range(0, 1 << 12, 4):
        expect(len({pipe_of(tile + step) for step in range(4)}) == 4,
               f"row group at tile {tile:#x}")
    for width in (2, 4, 8, 16):
        for column in range(width):
            for row in range(0, 64, 4):
                tiles = [(row + step) * width + column for step in range(4)]
                expect(len({pipe_of(tile) for tile in tiles}) == 4,
                       f"column group at width {width}, tile {tiles[0]:#x}")


def check_l2_layout(rng):
    quads = [[rng.getrandbits(32) for _ in range(4)] for _ in range(16)]
    beats = tile_to_beats(quads)
    expect(beats_to_tile(beats) == quads, "tile to beats round trip")
    for beat in range(8):
        expect(beats[beat] & ((1 << 32) - 1) == quads[2 * beat][0],
               f"beat {beat} low pixel")
        expect(beats[beat] >> 224 == quads[2 * beat + 1][3],
               f"beat {beat} high pixel")
    expect(beat_address(0x12_3456_7800, 0x21, 3) == 0x12_3456_7800 + 0x2160,
           "beat address")
    expect(tile_address(0xFF_FFFF_FF00, 1) == 0, "address wraps at 40 bits")


def self_check(seed, scale):
    rng = random.Random(seed)
    checks = [
        ("compare", lambda: check_compare(rng, 60 * scale)),
        ("early table", check_early_table),
        ("early rules", lambda: check_early_rules(rng, 3000 * scale)),
        ("tile sequences", lambda: check_tile_sequences(rng, 150 * scale)),
        ("golden buffer", lambda: check_golden_buffer(rng, 40 * scale)),
        ("records", lambda: check_records(rng)),
        ("distribution", check_distribution),
        ("L2 layout", lambda: check_l2_layout(rng)),
    ]
    failed = 0
    for name, run in checks:
        try:
            run()
            print(f"PASS {name}")
        except CheckFailed as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


# ============================================================================
# Command line
# ============================================================================


def main(argv=None):
    fault_lines = "\n".join(f"  {name:18s} {text}"
                            for name, text in FAULTS.items())
    parser = argparse.ArgumentParser(
        description="Reference model of the Palermo-ZT depth-test slice.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="planted faults (--plant-fault):\n" + fault_lines)
    parser.add_argument("--check", action="store_true",
                        help="run the random and corner-value self-check")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the self-check (default 1)")
    parser.add_argument("--scale", type=int, default=1,
                        help="multiplies the number of random trials")
    parser.add_argument("--plant-fault", choices=sorted(FAULTS), metavar="NAME",
                        help="break one rule of the model, so that the "
                             "self-check must fail")
    parser.add_argument("--replay", metavar="CASE",
                        help="print the golden pass masks and final depths "
                             "of a directed case file")
    args = parser.parse_args(argv)

    global fault
    fault = args.plant_fault
    if fault:
        print(f"planted fault: {fault} ({FAULTS[fault]})")
    if args.replay:
        return replay(args.replay)
    if args.check:
        return self_check(args.seed, args.scale)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
