from typing import NamedTuple

# SIZES
PATCH = 32
SUPPORT = 8
PLANES = 8
TABLE_ENTRIES = 256
SAMPLE_BITS = 16
VALUE_BITS = 24
VALUE_MIN = -(1 << (VALUE_BITS - 1))
VALUE_MAX = (1 << (VALUE_BITS - 1)) - 1
TAP_SUM_LIMIT = 1 << 15  # sum of |raw taps| per entry, 1.0 in Q1.15
INVERSE_FRACTION_BITS = 28

# PACKET TYPES
PACKET_VISIBILITY = 0
PACKET_U_TABLE = 1
PACKET_V_TABLE = 2
PACKET_PLANE_POSITION = 3
PACKET_ORIGIN = 4

U_TABLE = 0
V_TABLE = 1
LOWER = 0
UPPER = 1


# BIT HELPERS

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def round_half_even(value, shift):
    """value / 2**shift rounded to nearest, ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat24(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


# TILE ARITHMETIC
# A row is a list of eight samples, each an (I, Q) pair of signed 16-bit integers.

def row_sum(samples, u_taps):
    """One component of a support row weighted by the u taps, Q16.8."""
    total = sum(sample * tap for sample, tap in zip(samples, u_taps))
    return sat24(round_half_even(total, 7))


def plane_sum(row_sums, v_taps):
    """Row sums weighted by the v taps, Q16.8."""
    total = sum(row * tap for row, tap in zip(row_sums, v_taps))
    return sat24(round_half_even(total, 15))


def interpolate(near, far, fraction):
    """Linear interpolation across w with an 8-bit fraction, Q16.8."""
    return sat24(round_half_even(near * (256 - fraction) + far * fraction, 8))


def plane_component_sum(rows, u_taps, v_taps, component):
    row_sums = [row_sum([sample[component] for sample in row], u_taps) for row in rows]
    return plane_sum(row_sums, v_taps)


def tile_result(near_rows, far_rows, u_taps, v_taps, fraction):
    """(I, Q) of one visibility from its near and far 8 x 8 supports."""
    result = []
    for component in (0, 1):
        near = plane_component_sum(near_rows, u_taps, v_taps, component)
        far = plane_component_sum(far_rows, u_taps, v_taps, component)
        result.append(interpolate(near, far, fraction))
    return tuple(result)


# RESULTS

class Result(NamedTuple):
    tag: int
    i: int
    q: int

    @property
    def res_data(self):
        return pack_result(self.tag, self.i, self.q)


def pack_result(tag, i, q):
    return (unsigned(tag, 16) << 48) | (unsigned(q, 24) << 24) | unsigned(i, 24)


def unpack_result(word):
    return Result(field(word, 48, 16), signed(field(word, 0, 24), 24), signed(field(word, 24, 24), 24))


def compare_results(expected, actual):
    """List of (position, expected word, actual word) where two result streams differ."""
    mismatches = []
    for position in range(max(len(expected), len(actual))):
        want = expected[position] if position < len(expected) else None
        got = actual[position] if position < len(actual) else None
        if want != got:
            mismatches.append((position, want, got))
    return mismatches


# TILE OPERANDS

def pack_taps(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= unsigned(tap, 16) << (16 * index)
    return word


def unpack_taps(word, count=SUPPORT):
    return [signed(field(word, 16 * index, 16), 16) for index in range(count)]


def pack_samples(samples):
    """Eight (I, Q) samples as a 256-bit row or load word, I in the low half."""
    word = 0
    for index, (i, q) in enumerate(samples):
        word |= (unsigned(i, 16) | (unsigned(q, 16) << 16)) << (32 * index)
    return word


def unpack_samples(word):
    samples = []
    for index in range(SUPPORT):
        sample = field(word, 32 * index, 32)
        samples.append((signed(sample, 16), signed(sample >> 16, 16)))
    return samples


def pack_descriptor(u_taps, v_taps, fraction, tag):
    return (pack_taps(u_taps)
            | (pack_taps(v_taps) << 128)
            | (unsigned(fraction, 8) << 256)
            | (unsigned(tag, 16) << 264))


def unpack_descriptor(word):
    return (unpack_taps(field(word, 0, 128)),
            unpack_taps(field(word, 128, 128)),
            field(word, 256, 8),
            field(word, 264, 16))


def row_order(near_rows, far_rows):
    """The 16 rows of one visibility in tile order: (plane, index, samples)."""
    order = []
    for index in range(SUPPORT):
        order.append((0, index, near_rows[index]))
        order.append((1, index, far_rows[index]))
    return order


ZERO_ROW = [(0, 0)] * SUPPORT


# GEOMETRY

def support_start(coordinate, origin):
    """Cell start of the support (clamped to -8..32) and the sub-cell offset."""
    cell = coordinate >> 8
    offset = coordinate & 0xFF
    start = max(-8, min(32, cell - origin - 3))
    return start, offset


def support_row(plane, row, column_start):
    """Eight samples of one patch row from column_start, zero outside the patch."""
    if not 0 <= row < PATCH:
        return list(ZERO_ROW)
    samples = []
    for column in range(column_start, column_start + SUPPORT):
        samples.append(plane[row][column] if 0 <= column < PATCH else (0, 0))
    return samples


def support(plane, row_start, column_start):
    return [support_row(plane, row_start + index, column_start) for index in range(SUPPORT)]


def plane_select(w, positions, inverses):
    """(near, far, fraction) for w, with raw Q16.8 positions and Q8.28 inverse spacings."""
    if w < positions[0]:
        return 0, 1, 0
    if w >= positions[PLANES - 1]:
        return PLANES - 1, PLANES - 2, 0
    interval = max(k for k in range(PLANES - 1) if positions[k] <= w)
    fraction = ((w - positions[interval]) * inverses[interval]) >> INVERSE_FRACTION_BITS
    return interval, interval + 1, min(255, fraction)


def inverse_spacing(lower, upper):
    """Q8.28 inverse of the spacing between two raw Q16.8 positions, as the host computes it."""
    spacing = upper - lower
    if spacing <= 0:
        raise ValueError("plane positions must increase")
    # Rounded up, so a fraction that is an exact multiple of 1/256 is not floored one step low
    return min((1 << 36) - 1, -(-(1 << 36) // spacing))


# TABLES

def tap_magnitude(taps):
    return sum(abs(tap) for tap in taps)


def is_normalized(taps):
    return tap_magnitude(taps) <= TAP_SUM_LIMIT


# PACKETS

def visibility_packet(u, v, w, tag):
    return ((PACKET_VISIBILITY << 92)
            | unsigned(u, 24)
            | (unsigned(v, 24) << 24)
            | (unsigned(w, 24) << 48)
            | (unsigned(tag, 16) << 72))


def table_half_packet(table, index, half, data):
    packet_type = PACKET_U_TABLE if table == U_TABLE else PACKET_V_TABLE
    return ((packet_type << 92)
            | unsigned(data, 64)
            | (unsigned(index, 8) << 64)
            | ((half & 1) << 72))


def table_entry_packets(table, index, taps):
    """Lower then upper half of one table entry."""
    word = pack_taps(taps)
    return [table_half_packet(table, index, LOWER, field(word, 0, 64)),
            table_half_packet(table, index, UPPER, field(word, 64, 64))]


def plane_position_packet(plane, position, inverse):
    return ((PACKET_PLANE_POSITION << 92)
            | unsigned(position, 24)
            | (unsigned(inverse, 36) << 24)
            | ((plane & 7) << 60))


def origin_packet(origin_u, origin_v):
    return (PACKET_ORIGIN << 92) | unsigned(origin_u, 16) | (unsigned(origin_v, 16) << 16)


# PLANE LOADS

def load_address(plane, row, word):
    return ((plane & 7) << 7) | ((row & 31) << 2) | (word & 3)


def plane_writes(plane, samples):
    """(load_addr, load_data) pairs that load a whole 32 x 32 plane."""
    writes = []
    for row in range(PATCH):
        for word in range(PATCH // SUPPORT):
            data = pack_samples(samples[row][SUPPORT * word:SUPPORT * (word + 1)])
            writes.append((load_address(plane, row, word), data))
    return writes


# TOP

class Top:
    """Packets and plane writes in port order, results in visibility order."""

    def __init__(self, strict_tables=False):
        self.planes = [[[(0, 0)] * PATCH for _ in range(PATCH)] for _ in range(PLANES)]
        self.tables = [[[0] * SUPPORT for _ in range(TABLE_ENTRIES)] for _ in range(2)]
        self.positions = [0] * PLANES
        self.inverses = [0] * PLANES
        self.origin_u = 0
        self.origin_v = 0
        self.pending = None  # (table, index, lower 64 bits)
        self.strict_tables = strict_tables
        self.normalization_violations = []
        self.dropped_packets = 0
        self.dropped_upper_halves = 0
        self.results = []

    def reset(self):
        # Tables, planes, positions, inverses and origin are kept
        self.pending = None

    def plane_write(self, address, data):
        plane = field(address, 7, 3)
        row = field(address, 2, 5)
        word = field(address, 0, 2)
        samples = unpack_samples(data)
        patch_row = list(self.planes[plane][row])
        patch_row[SUPPORT * word:SUPPORT * (word + 1)] = samples
        self.planes[plane][row] = patch_row

    def packet(self, word):
        """Apply one 96-bit packet; a visibility returns its Result, others None."""
        packet_type = field(word, 92, 4)
        if packet_type == PACKET_VISIBILITY:
            return self.visibility(signed(field(word, 0, 24), 24),
                                   signed(field(word, 24, 24), 24),
                                   signed(field(word, 48, 24), 24),
                                   field(word, 72, 16))
        if packet_type in (PACKET_U_TABLE, PACKET_V_TABLE):
            table = U_TABLE if packet_type == PACKET_U_TABLE else V_TABLE
            self.table_half(table, field(word, 64, 8), field(word, 72, 1), field(word, 0, 64))
            return None
        if packet_type == PACKET_PLANE_POSITION:
            plane = field(word, 60, 3)
            self.positions[plane] = signed(field(word, 0, 24), 24)
            self.inverses[plane] = field(word, 24, 36)
            return None
        if packet_type == PACKET_ORIGIN:
            self.origin_u = signed(field(word, 0, 16), 16)
            self.origin_v = signed(field(word, 16, 16), 16)
            return None
        self.dropped_packets += 1
        return None

    def table_half(self, table, index, half, data):
        if half == LOWER:
            self.pending = (table, index, data)
            return
        pending = self.pending
        self.pending = None
        if pending is None or pending[0] != table or pending[1] != index:
            self.dropped_upper_halves += 1
            return
        taps = unpack_taps((data << 64) | pending[2])
        self.tables[table][index] = taps
        if not is_normalized(taps):
            violation = (table, index, tap_magnitude(taps))
            self.normalization_violations.append(violation)
            if self.strict_tables:
                raise ValueError("table %d entry %d has tap magnitude %d" % violation)

    def table_violations(self):
        """Every entry of the current tables whose taps break the normalization rule."""
        violations = []
        for table in (U_TABLE, V_TABLE):
            for index, taps in enumerate(self.tables[table]):
                if not is_normalized(taps):
                    violations.append((table, index, tap_magnitude(taps)))
        return violations

    def operands(self, u, v, w):
        """Tile operands of one visibility: u taps, v taps, fraction, near rows, far rows."""
        column_start, u_offset = support_start(u, self.origin_u)
        row_start, v_offset = support_start(v, self.origin_v)
        near, far, fraction = plane_select(w, self.positions, self.inverses)
        near_rows = support(self.planes[near], row_start, column_start)
        if fraction == 0:
            far_rows = [list(ZERO_ROW) for _ in range(SUPPORT)]
        else:
            far_rows = support(self.planes[far], row_start, column_start)
        return (self.tables[U_TABLE][u_offset], self.tables[V_TABLE][v_offset],
                fraction, near_rows, far_rows)

    def visibility(self, u, v, w, tag):
        u_taps, v_taps, fraction, near_rows, far_rows = self.operands(u, v, w)
        i, q = tile_result(near_rows, far_rows, u_taps, v_taps, fraction)
        result = Result(tag, i, q)
        self.results.append(result)
        return result
