"""Reference model tests."""

import math
import random

import pytest

import bnr_model as model

DEFAULT = model.Settings(1, 1)
STRONG_SETTINGS = model.Settings(1, 1, alpha_scale=40, beta_scale=24, tc_scale=40)


# Rounding

RND_CASES = [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (9, 2, 2), (11, 2, 3), (-2, 2, 0), (-3, 2, -1), (-6, 2, -2), (-10, 2, -2),
    (0, 4, 0), (8, 4, 0), (24, 4, 2), (-8, 4, 0), (-9, 4, -1), (-24, 4, -2), (40, 4, 2), (-40, 4, -2),
    (2048, 12, 0), (6144, 12, 2), (6145, 12, 2), (-6144, 12, -2), (-2047, 12, 0), (-2049, 12, -1),
    (13, 0, 13), (-13, 0, -13),
]


def rounding_mismatches():
    """Return the hand-worked rounding cases that the model gets wrong."""
    wrong = [(value, shift, expected, model.rnd(value, shift))
             for value, shift, expected in RND_CASES if model.rnd(value, shift) != expected]

    # Flat block of 131, 3 x 728 / 16 = 136.5
    flat = [[131] * 8 for _ in range(8)]
    if model.row_transform(flat)[0][0] != 136:
        wrong.append(("row transform of flat 131", model.row_transform(flat)[0][0]))
    return wrong


def hardware_rnd(value, shift):
    if shift == 0:
        return value
    guard = (value >> (shift - 1)) & 1
    sticky = value & ((1 << (shift - 1)) - 1) != 0
    lsb = (value >> shift) & 1
    return (value >> shift) + (guard & (sticky | lsb))


def test_rnd_hand_worked():
    assert rounding_mismatches() == []


def test_rnd_matches_guard_and_sticky():
    for shift in range(0, 13):
        for value in range(-5000, 5001, 7 if shift > 6 else 1):
            assert model.rnd(value, shift) == hardware_rnd(value, shift), (value, shift)


def test_wrong_rounding_is_caught(monkeypatch):
    def round_half_up(value, shift):
        return (value + (1 << shift >> 1)) >> shift

    monkeypatch.setattr(model, "rnd", round_half_up)
    caught = rounding_mismatches()
    print("caught %d mismatches, first %s" % (len(caught), caught[0] if caught else None))
    assert caught


# Forward DCT


def scale(u):
    return 1 / math.sqrt(2) if u == 0 else 1.0


def true_basis(u, x):
    return 128 * scale(u) * math.cos((2 * x + 1) * u * math.pi / 16)


def test_matrix_matches_its_definition():
    for u in range(8):
        for x in range(8):
            assert model.T[u][x] == round(true_basis(u, x))


def random_blocks(count):
    rng = random.Random(7)
    blocks = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            blocks.append([[rng.randint(0, 255) for _ in range(8)] for _ in range(8)])
        elif kind == 1:
            blocks.append([[rng.choice((0, 255)) for _ in range(8)] for _ in range(8)])
        elif kind == 2:
            level = rng.randint(0, 255)
            slope = rng.randint(-12, 12)
            blocks.append([[max(0, min(255, level + slope * (x + y) + rng.randint(-3, 3))) for x in range(8)]
                           for y in range(8)])
        else:
            blocks.append([[rng.randint(120, 136) for _ in range(8)] for _ in range(8)])
    return blocks


def test_dct_against_float():
    # Final rounding 0.5 plus the row rounding carried through one column, 0.5 x 728 / 4096
    tolerance = 0.5 + 0.5 * 728 / 4096
    for block in random_blocks(200):
        coefficients = model.forward_dct(block)
        for k in range(8):
            for l in range(8):
                same_matrix = sum(model.T[k][y] * model.T[l][x] * (block[y][x] - 128)
                                  for y in range(8) for x in range(8)) / 65536
                exact = sum(true_basis(k, y) * true_basis(l, x) * (block[y][x] - 128)
                            for y in range(8) for x in range(8)) / 65536
                matrix_error = sum(abs(model.T[k][y] * model.T[l][x] - true_basis(k, y) * true_basis(l, x))
                                   * abs(block[y][x] - 128) for y in range(8) for x in range(8)) / 65536
                assert abs(coefficients[k][l] - same_matrix) <= tolerance
                assert abs(coefficients[k][l] - exact) <= tolerance + matrix_error + 1e-9


def test_dct_hand_worked():
    for offset, row_value, dc in ((1, 46, 8), (-1, -46, -8), (3, 136, 24), (-3, -136, -24), (0, 0, 0)):
        block = [[128 + offset] * 8 for _ in range(8)]
        rows = model.row_transform(block)
        assert all(rows[y] == [row_value] + [0] * 7 for y in range(8))
        coefficients = model.forward_dct(block)
        assert coefficients[0][0] == dc
        assert all(coefficients[k][l] == 0 for k in range(8) for l in range(8) if (k, l) != (0, 0))


def test_dct_ranges_at_extremes():
    for k in range(8):
        for l in range(8):
            for sign in (1, -1):
                block = [[255 if sign * model.T[k][y] * model.T[l][x] > 0 else 0 for x in range(8)]
                         for y in range(8)]
                rows = model.row_transform(block)
                assert all(-(1 << 13) <= value < 1 << 13 for line in rows for value in line)
                coefficients = model.column_transform(rows)
                assert all(-(1 << 11) <= value < 1 << 11 for line in coefficients for value in line)


# Normalization and bins


def test_normalization():
    assert model.normalized(1, 2048) == 0
    assert model.normalized(-1, 2048) == 0
    assert model.normalized(3, 2048) == 2
    assert model.normalized(-5, 2048) == 2
    assert model.normalized(7, 2048) == 4
    assert model.bin_of(100, 131071) == 63
    assert model.normalized(1, 131071) == 32
    assert model.normalized(2, 65536) == 32
    assert model.bin_of(5, 0) == 0
    assert [model.band_of(k) for k in range(8)] == [0, 0, 1, 1, 2, 2, 3, 3]


def test_column_order_carries_one_coefficient_of_each_band():
    cycles = model.column_order()
    assert len(cycles) == 16
    for cycle in cycles:
        assert sorted(model.band_of(k) for k, _ in cycle) == [0, 1, 2, 3]
    assert sorted(position for cycle in cycles for position in cycle) == [(k, l) for k in range(8) for l in range(8)]


def test_histogram_counts_every_ac_coefficient():
    block = [[(x * 37 + y * 11) % 256 for x in range(8)] for y in range(8)]
    histogram = model.mb_histogram([block] * 4, [[model.WMAT_RESET] * 8 for _ in range(8)])
    assert [sum(band) for band in histogram] == [60, 64, 64, 64]


# Quantizer estimate


def lattice_window(counts):
    window = model.empty_histogram()
    for band, position, count in counts:
        window[band][position] += count
    return window


def test_estimate_on_lattice():
    window = lattice_window([(0, 7, 20), (1, 14, 9), (2, 21, 4), (3, 35, 2), (0, 0, 500), (2, 63, 300)])
    scores = model.scores(window)
    assert scores[7] == 7 * 35 - 35
    assert scores[14] == 14 * 9 - 35
    assert model.estimate(window, 0x40) == 7


def test_estimate_tie_and_threshold():
    window = lattice_window([(0, 3, 2), (1, 2, 3)])
    scores = model.scores(window)
    assert scores[2] == scores[3] == 1
    assert model.estimate(window, 0) == 2
    assert model.estimate(window, 1) == 0


def test_estimate_of_empty_window_is_zero():
    assert model.estimate(model.empty_histogram(), 0) == 0


def test_window_restarts_at_each_row():
    width = 9
    histograms = []
    for index in range(2 * width):
        histogram = model.empty_histogram()
        histogram[0][1] = index + 1
        histograms.append(histogram)
    windows = model.windows(histograms, width)
    assert windows[0][0][1] == 1
    assert windows[6][0][1] == sum(range(1, 8))
    assert windows[8][0][1] == sum(range(3, 10))
    assert windows[9][0][1] == 10
    assert windows[10][0][1] == 10 + 11


# Deblocking


@pytest.mark.parametrize("samples, strength, settings, expected, path, clips", [
    ([100, 100, 100, 170, 170, 170], 20, DEFAULT, [100, 100, 100, 170, 170, 170], "none", []),
    ([100, 120, 100, 105, 105, 105], 20, DEFAULT, [100, 120, 100, 105, 105, 105], "none", []),
    ([100, 101, 102, 106, 107, 108], 20, DEFAULT, [101, 103, 104, 104, 105, 107], "strong", []),
    ([80, 82, 84, 104, 106, 108], 20, DEFAULT, [80, 82, 91, 97, 106, 108], "weak", []),
    ([108, 106, 104, 84, 82, 80], 20, DEFAULT, [108, 106, 97, 91, 82, 80], "weak", []),
    ([50, 50, 50, 60, 60, 60], 4, DEFAULT, [50, 50, 54, 56, 60, 60], "weak", []),
    ([255, 255, 255, 255, 240, 195], 14, STRONG_SETTINGS, [255, 255, 255, 253, 240, 195], "weak", [255]),
    ([0, 0, 0, 0, 15, 60], 14, STRONG_SETTINGS, [0, 0, 0, 2, 15, 60], "weak", [0]),
    ([100, 101, 102, 106, 107, 108], 0, DEFAULT, [100, 101, 102, 106, 107, 108], "off", []),
])
def test_filter_line(samples, strength, settings, expected, path, clips):
    assert model.filter_line(samples, strength, settings) == (expected, path, clips)


def test_thresholds():
    assert model.thresholds(20, DEFAULT) == (60, 10, 20)
    assert model.thresholds(31, model.Settings(1, 1, alpha_scale=255, beta_scale=255, tc_scale=255)) == (255, 255, 255)
    assert model.thresholds(1, DEFAULT) == (3, 0, 1)


def test_edge_strength_rules():
    estimates = [3, 6, 0, 20]
    assert model.vertical_edge_strength(estimates, 4, 0, 0, False) == 5
    assert model.vertical_edge_strength(estimates, 4, 0, 1, False) == 0
    assert model.vertical_edge_strength(estimates, 4, 0, 2, False) == 0
    assert model.vertical_edge_strength(estimates, 4, 0, 1, True) == 6


def test_passes_leave_unfiltered_edges_alone():
    picture = model.blank_picture(2, 2)
    for plane in picture.planes():
        for y, line in enumerate(plane):
            for x in range(len(line)):
                line[x] = 100 + 4 * (x // 8) + 4 * (y // 8)
    statistics = {"vertical": model.new_statistics(), "horizontal": model.new_statistics()}
    settings = model.Settings(2, 2)
    model.deblock(picture, [0, 20, 20, 20], settings, statistics)

    # Luma 32 + 16 lines, chroma 8 + 8 lines off
    assert statistics["vertical"]["off"] == 32 + 8 + 8
    assert statistics["horizontal"]["off"] == 16
    assert statistics["vertical"]["strong"] == 3 * 32 - 32 + 2 * 8
    assert statistics["horizontal"]["strong"] == 3 * 32 - 16 + 2 * 16


# Streams


def numbered_picture(width_mb, height_mb):
    picture = model.blank_picture(width_mb, height_mb)
    for number, plane in enumerate(picture.planes()):
        for y, line in enumerate(plane):
            for x in range(len(line)):
                line[x] = (x * 7 + y * 13 + number * 50) % 256
    return picture


def samples_of(word):
    return [(word >> (8 * i)) & 255 for i in range(4)]


@pytest.mark.parametrize("width_mb, height_mb", [(1, 1), (1, 5), (7, 1)])
def test_input_stream(width_mb, height_mb):
    picture = numbered_picture(width_mb, height_mb)
    beats = model.input_beats(picture)
    assert len(beats) == 96 * width_mb * height_mb
    assert [index for index, beat in enumerate(beats) if beat[1]] == [0]
    assert [index for index, beat in enumerate(beats) if beat[0]] == list(range(95, len(beats), 96))

    # Rebuild every MB from its beats
    for mb in range(width_mb * height_mb):
        row, column = divmod(mb, width_mb)
        samples = [sample for beat in beats[96 * mb:96 * mb + 96] for sample in samples_of(beat[2])]
        for block in range(6):
            for y in range(8):
                for x in range(8):
                    value = samples[64 * block + 8 * y + x]
                    if block < 4:
                        expected = picture.y[16 * row + 8 * (block // 2) + y][16 * column + 8 * (block % 2) + x]
                    else:
                        expected = picture.planes()[block - 3][8 * row + y][8 * column + x]
                    assert value == expected


@pytest.mark.parametrize("width_mb, height_mb", [(1, 1), (1, 5), (7, 1)])
def test_output_stream(width_mb, height_mb):
    picture = numbered_picture(width_mb, height_mb)
    beats = model.output_beats(picture)
    lengths = [72] * width_mb + [96] * width_mb * (height_mb - 1) + [24] * width_mb
    assert len(beats) == sum(lengths) == 96 * width_mb * height_mb
    ends = [sum(lengths[:i + 1]) - 1 for i in range(len(lengths))]
    assert [index for index, beat in enumerate(beats) if beat[0]] == ends
    assert [index for index, beat in enumerate(beats) if beat[1]] == [0]

    # Rebuild the planes from the output table
    rebuilt = model.blank_picture(width_mb, height_mb, None)
    position = 0
    for row in range(height_mb + 1):
        for column in range(width_mb):
            for plane, size in zip(rebuilt.planes(), (16, 8, 8)):
                first = 0 if row == 0 else size * row - 3
                last = size * row + size - 4 if row < height_mb else size * height_mb - 1
                for y in range(first, last + 1):
                    line = []
                    for _ in range(size // 4):
                        line.extend(samples_of(beats[position][2]))
                        position += 1
                    assert plane[y][size * column:size * column + size] == [None] * size
                    plane[y][size * column:size * column + size] = line
    assert position == len(beats)
    assert rebuilt.planes() == picture.planes()


def test_register_writes():
    wmat = [[model.WMAT_RESET] * 8 for _ in range(8)]
    wmat[7][7] = 131071
    settings = model.Settings(480, 2, conf_thresh=100, alpha_scale=1, beta_scale=2, tc_scale=3, wmat=wmat)
    assert model.register_writes(settings) == [
        (0x010, 480 | 2 << 16), (0x014, 100), (0x018, 0x030201), (0x1FC, 131071)]
