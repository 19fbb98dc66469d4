import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import dgr_model as model  # noqa: E402
import gen_vectors  # noqa: E402

CASES = ROOT / "tests" / "cases"


def cells(value):
    return value * 256


def single_tap(position, value):
    taps = [0] * model.SUPPORT
    taps[position] = value
    return taps


def uniform_plane(sample):
    return [[sample] * model.PATCH for _ in range(model.PATCH)]


def configured_top(positions, u_taps, v_taps):
    top = model.Top()
    for k in range(model.PLANES):
        inverse = model.inverse_spacing(positions[k], positions[k + 1]) if k < model.PLANES - 1 else 0
        top.packet(model.plane_position_packet(k, positions[k], inverse))
    for index in range(model.TABLE_ENTRIES):
        for packet in model.table_entry_packets(model.U_TABLE, index, u_taps):
            top.packet(packet)
        for packet in model.table_entry_packets(model.V_TABLE, index, v_taps):
            top.packet(packet)
    return top


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, shift, expected", [
    (3, 1, 2),      # 1.5
    (5, 1, 2),      # 2.5
    (7, 1, 4),      # 3.5
    (-3, 1, -2),    # -1.5
    (-5, 1, -2),    # -2.5
    (1, 1, 0),      # 0.5
    (-1, 1, 0),     # -0.5
    (6, 2, 2),      # 1.5
    (10, 2, 2),     # 2.5
    (7, 2, 2),      # 1.75
    (5, 2, 1),      # 1.25
    (-7, 2, -2),    # -1.75
    (-5, 2, -1),    # -1.25
    (384, 8, 2),    # 1.5
    (640, 8, 2),    # 2.5
    (-384, 8, -2),  # -1.5
    (-640, 8, -2),  # -2.5
    (12345, 0, 12345),
])
def test_round_half_even(value, shift, expected):
    assert model.round_half_even(value, shift) == expected


def test_sat24():
    assert model.sat24(1 << 23) == (1 << 23) - 1
    assert model.sat24((1 << 23) - 1) == (1 << 23) - 1
    assert model.sat24(-(1 << 23)) == -(1 << 23)
    assert model.sat24(-(1 << 23) - 1) == -(1 << 23)
    assert model.sat24(10 ** 12) == (1 << 23) - 1
    assert model.sat24(-10 ** 12) == -(1 << 23)


# TILE ARITHMETIC

def test_row_sum_ties():
    # one sample of 1 against taps of 0.5, 1.5 and 2.5 LSB of the Q16.8 result
    assert model.row_sum([1] + [0] * 7, [64] + [0] * 7) == 0
    assert model.row_sum([1] + [0] * 7, [192] + [0] * 7) == 2
    assert model.row_sum([1] + [0] * 7, [320] + [0] * 7) == 2
    assert model.row_sum([-1] + [0] * 7, [192] + [0] * 7) == -2
    assert model.row_sum([-1] + [0] * 7, [320] + [0] * 7) == -2


def test_row_sum_full_scale_normalized():
    assert model.row_sum([32767] * 8, [4096] * 8) == 32767 * 256
    assert model.row_sum([-32768] * 8, [4096] * 8) == -(1 << 23)


def test_row_sum_corner_of_normalized_range():
    # -1.0 times the most negative sample is the one normalized case that reaches +2^23
    assert model.row_sum([-32768] + [0] * 7, [-32768] + [0] * 7) == (1 << 23) - 1


def test_row_sum_saturates_with_over_range_taps():
    assert model.row_sum([32767] * 8, [32767] * 8) == (1 << 23) - 1
    assert model.row_sum([-32768] * 8, [32767] * 8) == -(1 << 23)


def test_plane_sum_ties_and_saturation():
    # 3 * 0.5 = 1.5 and 5 * 0.5 = 2.5 both round to 2
    assert model.plane_sum([3] + [0] * 7, [16384] + [0] * 7) == 2
    assert model.plane_sum([5] + [0] * 7, [16384] + [0] * 7) == 2
    assert model.plane_sum([-3] + [0] * 7, [16384] + [0] * 7) == -2
    assert model.plane_sum([(1 << 23) - 1] * 8, [32767] * 8) == (1 << 23) - 1
    assert model.plane_sum([-(1 << 23)] * 8, [32767] * 8) == -(1 << 23)


def test_interpolate():
    assert model.interpolate(1000, -1000, 0) == 1000
    assert model.interpolate(-1000, 1000, 255) == 992  # 992.19
    assert model.interpolate(3, 4, 128) == 4           # 3.5
    assert model.interpolate(1, 2, 128) == 2           # 1.5
    assert model.interpolate(2, 3, 128) == 2           # 2.5
    assert model.interpolate(-3, -4, 128) == -4        # -3.5
    assert model.interpolate(0, 2, 64) == 0            # 0.5


def test_interpolate_matches_difference_form():
    generator = gen_vectors.random.Random(7)
    for _ in range(2000):
        near = generator.randint(-(1 << 23), (1 << 23) - 1)
        far = generator.randint(-(1 << 23), (1 << 23) - 1)
        fraction = generator.randint(0, 255)
        difference_form = model.sat24(model.round_half_even(near * 256 + (far - near) * fraction, 8))
        assert model.interpolate(near, far, fraction) == difference_form


def test_tile_result_by_hand():
    # centre sample 125 + 0.25 u weight and 0.125 v weight gives 1000 on each plane
    u_taps = single_tap(3, 8192)
    v_taps = single_tap(3, 4096)
    near = [[(0, 0)] * 8 for _ in range(8)]
    far = [[(0, 0)] * 8 for _ in range(8)]
    near[3][3] = (125, -125)
    far[3][3] = (-125, 125)
    assert model.tile_result(near, far, u_taps, v_taps, 0) == (1000, -1000)
    assert model.tile_result(near, far, u_taps, v_taps, 128) == (0, 0)
    assert model.tile_result(near, far, u_taps, v_taps, 255) == (-992, 992)


# PACKING

def test_result_packing():
    word = model.pack_result(0xBEEF, -1, 5)
    assert word == 0xBEEF_000005_FFFFFF
    assert model.unpack_result(word) == model.Result(0xBEEF, -1, 5)
    assert model.Result(0xBEEF, -1, 5).res_data == word


def test_descriptor_and_row_packing():
    u_taps = [1, -1, 2, -2, 3, -3, 32767, -32768]
    v_taps = [-5, 6, -7, 8, 0, 0, 1, 0]
    word = model.pack_descriptor(u_taps, v_taps, 200, 0x1234)
    assert word & 0xFFFF == 1
    assert (word >> 16) & 0xFFFF == 0xFFFF
    assert (word >> 128) & 0xFFFF == 0xFFFB
    assert (word >> 256) & 0xFF == 200
    assert word >> 264 == 0x1234
    assert model.unpack_descriptor(word) == (u_taps, v_taps, 200, 0x1234)
    samples = [(k, -k - 1) for k in range(8)]
    row = model.pack_samples(samples)
    assert row & 0xFFFFFFFF == 0xFFFF0000
    assert (row >> 32) & 0xFFFF == 1
    assert (row >> 48) & 0xFFFF == 0xFFFE
    assert model.unpack_samples(row) == samples


def test_packet_decode():
    top = model.Top()
    top.packet(model.plane_position_packet(5, -cells(3), 0xF_1234_5678))
    assert top.positions[5] == -cells(3)
    assert top.inverses[5] == 0xF_1234_5678
    top.packet(model.origin_packet(-7, 300))
    assert (top.origin_u, top.origin_v) == (-7, 300)
    word = model.visibility_packet(-1, 0x7FFFFF, -0x800000, 0xABCD)
    assert word >> 92 == 0
    assert word & 0xFFFFFF == 0xFFFFFF
    assert (word >> 72) & 0xFFFF == 0xABCD
    assert top.packet(word | (0xF << 88)).tag == 0xABCD  # bits [91:88] ignored
    for packet_type in range(5, 16):
        assert top.packet((packet_type << 92) | 0x1234) is None
    assert top.dropped_packets == 11
    assert top.positions[5] == -cells(3)


def test_plane_write_layout():
    top = model.Top()
    samples = [(100 + k, -100 - k) for k in range(8)]
    top.plane_write(model.load_address(6, 17, 2), model.pack_samples(samples))
    assert model.load_address(6, 17, 2) == (6 << 7) | (17 << 2) | 2
    assert top.planes[6][17][16:24] == samples
    assert top.planes[6][17][15] == (0, 0)
    assert top.planes[6][17][24] == (0, 0)


# GEOMETRY

def test_support_start():
    assert model.support_start(cells(10) + 0x80, 2) == (5, 0x80)
    assert model.support_start(-1, 0) == (-4, 0xFF)
    assert model.support_start(cells(-100), 0) == (-8, 0)
    assert model.support_start(cells(1000), 0) == (32, 0)
    assert model.support_start(cells(-32768), 32767) == (-8, 0)
    assert model.support_start(cells(32767) + 255, -32768) == (32, 255)


def test_support_row_zeroes_outside_patch():
    plane = [[(row, column) for column in range(32)] for row in range(32)]
    assert model.support_row(plane, 4, -3) == [(0, 0)] * 3 + [(4, column) for column in range(5)]
    assert model.support_row(plane, 4, 28) == [(4, column) for column in range(28, 32)] + [(0, 0)] * 4
    assert model.support_row(plane, -1, 5) == [(0, 0)] * 8
    assert model.support_row(plane, 32, 5) == [(0, 0)] * 8
    assert model.support_row(plane, 10, 32) == [(0, 0)] * 8
    assert model.support_row(plane, 10, -8) == [(0, 0)] * 8


def test_visibility_outside_patch_gives_zero():
    positions = [cells(100 * k) for k in range(8)]
    top = configured_top(positions, [4096] * 8, [4096] * 8)
    for plane in range(8):
        for address, data in model.plane_writes(plane, uniform_plane((1000, -1000))):
            top.plane_write(address, data)
    inside = top.packet(model.visibility_packet(cells(15), cells(15), cells(50), 1))
    assert (inside.i, inside.q) == (1000 * 256, -1000 * 256)
    edge = top.packet(model.visibility_packet(cells(-4), cells(15), cells(50), 2))
    assert (edge.i, edge.q) == (1000 * 32, -1000 * 32)
    for u, v in ((cells(-5), cells(15)), (cells(36), cells(15)), (cells(15), cells(-5)),
                 (cells(15), cells(36)), (cells(-32768), cells(32767))):
        result = top.packet(model.visibility_packet(u, v, cells(50), 3))
        assert (result.i, result.q) == (0, 0)


# PLANE SELECTION

def test_plane_select_ranges():
    positions = [cells(100 * k) for k in range(8)]
    inverses = [model.inverse_spacing(positions[k], positions[k + 1]) for k in range(7)] + [0]
    assert model.plane_select(-1, positions, inverses) == (0, 1, 0)
    assert model.plane_select(-(1 << 23), positions, inverses) == (0, 1, 0)
    assert model.plane_select(0, positions, inverses) == (0, 1, 0)
    assert model.plane_select(cells(50), positions, inverses) == (0, 1, 128)
    assert model.plane_select(cells(100), positions, inverses) == (1, 2, 0)
    assert model.plane_select(cells(700) - 1, positions, inverses) == (6, 7, 255)
    assert model.plane_select(cells(700), positions, inverses) == (7, 6, 0)
    assert model.plane_select((1 << 23) - 1, positions, inverses) == (7, 6, 0)


def test_fraction_capped_at_255():
    positions = [cells(100 * k) for k in range(8)]
    inverses = [1 << 35] * 8
    assert model.plane_select(cells(150), positions, inverses) == (1, 2, 255)


def test_wide_spacing_fraction_against_exact_division():
    positions = [cells(value) for value in (-3000, -1200, -400, -100, 50, 900, 3200, 12000)]
    inverses = [model.inverse_spacing(positions[k], positions[k + 1]) for k in range(7)] + [0]
    near, far, fraction = model.plane_select(cells(11999), positions, inverses)
    assert (near, far, fraction) == (6, 7, 255)
    for w in range(positions[6], positions[7], 997):
        exact = (w - positions[6]) * 256 // (positions[7] - positions[6])
        assert 0 <= model.plane_select(w, positions, inverses)[2] - exact <= 1


def test_fraction_within_one_step_for_random_spacings():
    generator = gen_vectors.random.Random(11)
    for _ in range(5000):
        lower = generator.randint(-(1 << 23), (1 << 23) - 3)
        upper = generator.randint(lower + 2, (1 << 23) - 1)
        positions = [lower] + [upper] * 7
        inverses = [model.inverse_spacing(lower, upper)] + [0] * 7
        w = generator.randint(lower, upper - 1)
        exact = (w - lower) * 256 // (upper - lower)
        assert 0 <= model.plane_select(w, positions, inverses)[2] - exact <= 1


def test_q8_16_inverse_would_be_too_coarse():
    spacing = cells(12000) - cells(3200)
    coarse = ((cells(11999) - cells(3200)) * ((1 << 24) // spacing)) >> 16
    assert coarse < 250


def test_result_at_last_plane_is_exactly_plane_seven():
    positions = [cells(100 * k) for k in range(8)]
    top = configured_top(positions, single_tap(3, 8192), single_tap(3, 4096))
    for plane, value in ((6, -125), (7, 125)):
        for address, data in model.plane_writes(plane, uniform_plane((value, -value))):
            top.plane_write(address, data)
    u, v = cells(12), cells(20)
    at_last = top.packet(model.visibility_packet(u, v, positions[7], 10))
    above_last = top.packet(model.visibility_packet(u, v, positions[7] + 1, 11))
    below_last = top.packet(model.visibility_packet(u, v, positions[7] - 1, 12))
    assert (at_last.i, at_last.q) == (1000, -1000)
    assert (above_last.i, above_last.q) == (1000, -1000)
    assert (below_last.i, below_last.q) == (992, -992)


def test_far_plane_ignored_at_zero_fraction():
    positions = [cells(100 * k) for k in range(8)]
    top = configured_top(positions, single_tap(3, 8192), single_tap(3, 4096))
    for plane, value in ((0, 125), (1, -30000)):
        for address, data in model.plane_writes(plane, uniform_plane((value, value))):
            top.plane_write(address, data)
    below_first = top.packet(model.visibility_packet(cells(12), cells(12), -cells(5), 1))
    at_first = top.packet(model.visibility_packet(cells(12), cells(12), 0, 2))
    assert (below_first.i, below_first.q) == (1000, 1000)
    assert (at_first.i, at_first.q) == (1000, 1000)


# TABLE HALVES

def entry_packets(table, index, taps):
    return model.table_entry_packets(table, index, taps)


OLD = [1000, 0, 0, 0, 0, 0, 0, 0]
NEW = [0, 2000, 0, 0, 0, 0, 0, 3000]


def top_with_old_entries():
    top = model.Top()
    for table in (model.U_TABLE, model.V_TABLE):
        for index in (5, 6):
            for packet in entry_packets(table, index, OLD):
                top.packet(packet)
    return top


def test_pair_written():
    top = top_with_old_entries()
    for packet in entry_packets(model.U_TABLE, 5, NEW):
        top.packet(packet)
    assert top.tables[model.U_TABLE][5] == NEW
    assert top.pending is None


def test_upper_without_lower_dropped():
    top = top_with_old_entries()
    top.packet(entry_packets(model.U_TABLE, 5, NEW)[1])
    assert top.tables[model.U_TABLE][5] == OLD
    assert top.dropped_upper_halves == 1


def test_upper_with_other_index_dropped_and_clears_pending():
    top = top_with_old_entries()
    lower, upper = entry_packets(model.U_TABLE, 5, NEW)
    top.packet(lower)
    top.packet(entry_packets(model.U_TABLE, 6, NEW)[1])
    top.packet(upper)
    assert top.tables[model.U_TABLE][5] == OLD
    assert top.tables[model.U_TABLE][6] == OLD
    assert top.dropped_upper_halves == 2


def test_upper_with_other_table_dropped():
    top = top_with_old_entries()
    top.packet(entry_packets(model.U_TABLE, 5, NEW)[0])
    top.packet(entry_packets(model.V_TABLE, 5, NEW)[1])
    assert top.tables[model.U_TABLE][5] == OLD
    assert top.tables[model.V_TABLE][5] == OLD


def test_new_lower_replaces_pending():
    top = top_with_old_entries()
    top.packet(entry_packets(model.U_TABLE, 5, NEW)[0])
    top.packet(entry_packets(model.U_TABLE, 6, NEW)[0])
    top.packet(entry_packets(model.U_TABLE, 5, NEW)[1])
    assert top.tables[model.U_TABLE][5] == OLD
    top.packet(entry_packets(model.U_TABLE, 6, NEW)[0])
    top.packet(entry_packets(model.U_TABLE, 6, NEW)[1])
    assert top.tables[model.U_TABLE][6] == NEW


def test_lower_replaced_by_same_entry_uses_latest():
    top = top_with_old_entries()
    other = [7, 7, 7, 7, 0, 0, 0, 0]
    top.packet(entry_packets(model.U_TABLE, 5, other)[0])
    top.packet(entry_packets(model.U_TABLE, 5, NEW)[0])
    top.packet(entry_packets(model.U_TABLE, 5, NEW)[1])
    assert top.tables[model.U_TABLE][5] == NEW


def test_other_packets_keep_pending():
    top = top_with_old_entries()
    lower, upper = entry_packets(model.V_TABLE, 6, NEW)
    top.packet(lower)
    before = top.packet(model.visibility_packet(0, 0, 0, 1))
    top.packet(model.origin_packet(1, 2))
    top.packet(model.plane_position_packet(3, 4, 5))
    top.packet(0xC << 92)
    top.packet(upper)
    assert before is not None
    assert top.tables[model.V_TABLE][6] == NEW


def test_second_upper_dropped():
    top = top_with_old_entries()
    lower, upper = entry_packets(model.U_TABLE, 5, NEW)
    top.packet(lower)
    top.packet(upper)
    top.packet(entry_packets(model.U_TABLE, 5, OLD)[1])
    assert top.tables[model.U_TABLE][5] == NEW
    assert top.dropped_upper_halves == 1


def test_reset_clears_pending_and_keeps_state():
    top = top_with_old_entries()
    top.packet(model.origin_packet(3, -4))
    top.packet(model.plane_position_packet(2, 77, 88))
    top.plane_write(model.load_address(1, 2, 3), model.pack_samples([(9, 9)] * 8))
    lower, upper = entry_packets(model.U_TABLE, 5, NEW)
    top.packet(lower)
    top.reset()
    top.packet(upper)
    assert top.tables[model.U_TABLE][5] == OLD
    assert (top.origin_u, top.origin_v) == (3, -4)
    assert (top.positions[2], top.inverses[2]) == (77, 88)
    assert top.planes[1][2][24] == (9, 9)


# CHECKS THAT MUST BITE

def test_normalization_check_reports_over_range_entry():
    top = model.Top()
    for packet in entry_packets(model.U_TABLE, 9, [16384, -16384, 1, 0, 0, 0, 0, 0]):
        top.packet(packet)
    for packet in entry_packets(model.U_TABLE, 10, [16384, -16384, 0, 0, 0, 0, 0, 0]):
        top.packet(packet)
    assert top.normalization_violations == [(model.U_TABLE, 9, 32769)]
    assert top.table_violations() == [(model.U_TABLE, 9, 32769)]
    strict = model.Top(strict_tables=True)
    with pytest.raises(ValueError):
        for packet in entry_packets(model.V_TABLE, 1, [32767, 32767, 0, 0, 0, 0, 0, 0]):
            strict.packet(packet)


def test_result_comparison_catches_one_wrong_bit():
    expected = [model.pack_result(k, 100 * k, -100 * k) for k in range(5)]
    assert model.compare_results(expected, list(expected)) == []
    corrupted = list(expected)
    corrupted[3] ^= 1 << 24
    assert model.compare_results(expected, corrupted) == [(3, expected[3], corrupted[3])]
    assert model.compare_results(expected, expected[:4]) == [(4, expected[4], None)]


# VECTOR FILES

def test_vector_files_are_current(tmp_path):
    gen_vectors.generate(tmp_path)
    for name in ("tile_vectors.hex", "top_vectors.hex"):
        written = (CASES / name).read_text()
        assert written.splitlines()[0].startswith("// Generated by model/gen_vectors.py")
        assert written == (tmp_path / name).read_text()


def test_tile_vectors_replay():
    records = gen_vectors.read_tile_records(CASES / "tile_vectors.hex")
    assert len(records) >= 200
    for descriptor, rows, expected in records:
        u_taps, v_taps, fraction, tag = model.unpack_descriptor(descriptor)
        samples = [model.unpack_samples(row) for row in rows]
        result = model.tile_result(samples[0::2], samples[1::2], u_taps, v_taps, fraction)
        assert model.pack_result(tag, *result) == expected


def test_top_vectors_replay():
    records = gen_vectors.read_top_records(CASES / "top_vectors.hex")
    assert len(records) <= gen_vectors.TOP_RECORD_LIMIT
    top = model.Top()
    expected = []
    for kind, payload in records:
        if kind == gen_vectors.KIND_PLANE_WRITE:
            top.plane_write(payload >> 256, payload & ((1 << 256) - 1))
        elif kind == gen_vectors.KIND_PACKET:
            top.packet(payload)
        elif kind == gen_vectors.KIND_EXPECT:
            expected.append(payload)
    assert len(expected) == 300
    assert model.compare_results(expected, [result.res_data for result in top.results]) == []
    assert top.table_violations() == []
    assert top.dropped_upper_halves == 4
