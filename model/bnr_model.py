"""Slaney-BNR reference model."""

from dataclasses import dataclass, field
from fractions import Fraction

MB_BEATS = 96
HIST_BINS = 64
BANDS = 4
CANDIDATES = range(1, 32)
WINDOW_MBS = 7

ADDR_PIC_SIZE = 0x010
ADDR_EST_CTRL = 0x014
ADDR_FILT_CTRL = 0x018
ADDR_WMAT = 0x100

WMAT_RESET = 4096

T = (
    (91, 91, 91, 91, 91, 91, 91, 91),
    (126, 106, 71, 25, -25, -71, -106, -126),
    (118, 49, -49, -118, -118, -49, 49, 118),
    (106, -25, -126, -71, 71, 126, 25, -106),
    (91, -91, -91, 91, 91, -91, -91, 91),
    (71, -126, 25, 106, -106, -25, 126, -71),
    (49, -118, 118, -49, -49, 118, -118, 49),
    (25, -71, 106, -126, 126, -106, 71, -25),
)


@dataclass
class Settings:
    width_mb: int
    height_mb: int
    conf_thresh: int = 0x0040
    alpha_scale: int = 12
    beta_scale: int = 8
    tc_scale: int = 16
    wmat: list = field(default_factory=lambda: [[WMAT_RESET] * 8 for _ in range(8)])

    def check(self):
        assert 1 <= self.width_mb <= 480
        assert 1 <= self.height_mb <= 511
        assert 0 <= self.conf_thresh < 1 << 16
        for scale in (self.alpha_scale, self.beta_scale, self.tc_scale):
            assert 0 <= scale < 256
        for k in range(8):
            for l in range(8):
                assert 0 <= self.wmat[k][l] < 1 << 17


@dataclass
class Picture:
    """Planes as lists of lines, luma 16 x 16 and chroma 8 x 8 samples per MB."""

    width_mb: int
    height_mb: int
    y: list
    cb: list
    cr: list

    def planes(self):
        return (self.y, self.cb, self.cr)


def blank_picture(width_mb, height_mb, value=128):
    luma = [[value] * (16 * width_mb) for _ in range(16 * height_mb)]
    cb = [[value] * (8 * width_mb) for _ in range(8 * height_mb)]
    cr = [[value] * (8 * width_mb) for _ in range(8 * height_mb)]
    return Picture(width_mb, height_mb, luma, cb, cr)


def copy_picture(picture):
    return Picture(picture.width_mb, picture.height_mb,
                   [list(line) for line in picture.y],
                   [list(line) for line in picture.cb],
                   [list(line) for line in picture.cr])


# Rounding


def rnd(value, shift):
    """Return value / 2^shift rounded to the nearest integer, ties to even.

    The quotient is formed exactly as a fraction and rounded once, the method of
    «IEEE float_pkg : audit des erreurs de calcul VHDL», section «Ce que l'audit
    vérifie et ce qu'il ne prouve pas», part «Comparer une implémentation à une
    référence indépendante».
    """
    exact = Fraction(value, 1 << shift)
    floor = exact.numerator // exact.denominator
    remainder = exact - floor
    half = Fraction(1, 2)
    if remainder > half:
        return floor + 1
    if remainder == half:
        return floor + (floor & 1)
    return floor


# Forward DCT


def block_of(plane, top, left):
    return [plane[top + y][left:left + 8] for y in range(8)]


def row_transform(block):
    """Return R[y][l] of an 8 x 8 block of samples."""
    rows = []
    for y in range(8):
        centred = [sample - 128 for sample in block[y]]
        rows.append([rnd(sum(T[l][x] * centred[x] for x in range(8)), 4) for l in range(8)])
    return rows


def column_transform(rows):
    """Return F[k][l] from the row results."""
    return [[rnd(sum(T[k][y] * rows[y][l] for y in range(8)), 12) for l in range(8)] for k in range(8)]


def forward_dct(block):
    rows = row_transform(block)
    for line in rows:
        for value in line:
            assert -(1 << 13) <= value < 1 << 13
    coefficients = column_transform(rows)
    for line in coefficients:
        for value in line:
            assert -(1 << 11) <= value < 1 << 11
    return coefficients


def luma_blocks(picture, row, column):
    """Return the blocks Y0 to Y3 of one MB."""
    top = 16 * row
    left = 16 * column
    return [block_of(picture.y, top + 8 * (index // 2), left + 8 * (index % 2)) for index in range(4)]


# Normalization and histograms


def normalized(coefficient, weight):
    return rnd(abs(coefficient) * weight, 12)


def bin_of(coefficient, weight):
    return min(normalized(coefficient, weight), HIST_BINS - 1)


def band_of(k):
    return k // 2


def empty_histogram():
    return [[0] * HIST_BINS for _ in range(BANDS)]


def column_order():
    """Return the (k, l) positions of one block in column-transform output order, one cycle a group."""
    cycles = []
    for l in range(8):
        cycles.append([(k, l) for k in (0, 2, 4, 6)])
        cycles.append([(k, l) for k in (1, 3, 5, 7)])
    return cycles


def mb_histogram(blocks, wmat):
    """Return h[band][bin] of one MB from its four luma blocks."""
    histogram = empty_histogram()
    for block in blocks:
        coefficients = forward_dct(block)
        for k in range(8):
            for l in range(8):
                if k == 0 and l == 0:
                    continue
                histogram[band_of(k)][bin_of(coefficients[k][l], wmat[k][l])] += 1
    return histogram


def picture_histograms(picture, wmat):
    """Return the histogram of every MB in raster order."""
    return [mb_histogram(luma_blocks(picture, row, column), wmat)
            for row in range(picture.height_mb)
            for column in range(picture.width_mb)]


# Quantizer estimate


def windows(histograms, width_mb):
    """Return the window histogram W of every MB, restarting at each MB row."""
    result = []
    for index in range(len(histograms)):
        column = index % width_mb
        window = empty_histogram()
        for j in range(min(column, WINDOW_MBS - 1) + 1):
            source = histograms[index - j]
            for band in range(BANDS):
                for position in range(HIST_BINS):
                    window[band][position] += source[band][position]
        result.append(window)
    return result


def scores(window):
    """Return S(q) for q = 1 to 31 as a dict."""
    totals = [sum(window[band][position] for band in range(BANDS)) for position in range(HIST_BINS)]
    total = sum(totals[1:HIST_BINS - 1])
    result = {}
    for q in CANDIDATES:
        on_lattice = sum(totals[position] for position in range(q, HIST_BINS - 1, q))
        result[q] = q * on_lattice - total
    return result


def estimate(window, conf_thresh):
    table = scores(window)
    best = min(CANDIDATES, key=lambda q: (-table[q], q))
    if table[best] > conf_thresh:
        return best
    return 0


def picture_estimates(picture, settings):
    histograms = picture_histograms(picture, settings.wmat)
    return [estimate(window, settings.conf_thresh) for window in windows(histograms, picture.width_mb)]


# Deblocking


def thresholds(strength, settings):
    alpha = min(255, settings.alpha_scale * strength // 4)
    beta = min(255, settings.beta_scale * strength // 16)
    tc = min(255, settings.tc_scale * strength // 16)
    return alpha, beta, tc


def clip(low, high, value):
    return max(low, min(high, value))


def filter_line(samples, strength, settings):
    """Filter one edge line (p2, p1, p0, q0, q1, q2).

    Return the new six samples, the path taken ("off", "none", "weak" or
    "strong") and the list of clip bounds (0 or 255) the weak filter hit.
    """
    p2, p1, p0, q0, q1, q2 = samples
    if strength == 0:
        return list(samples), "off", []
    alpha, beta, tc = thresholds(strength, settings)
    d0 = abs(p0 - q0)
    dp = abs(p1 - p0)
    dq = abs(q1 - q0)
    ap = abs(p2 - p0)
    aq = abs(q2 - q0)
    if not (d0 < alpha and dp < beta and dq < beta):
        return list(samples), "none", []

    # Strong filter
    if ap < beta and aq < beta and d0 < alpha // 4 + 2:
        new_p0 = (p2 + p1 + 2 * p0 + 2 * q0 + q1 + q2 + 4) // 8
        new_p1 = (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) // 8
        new_p2 = (4 * p2 + 2 * p1 + p0 + q0 + 4) // 8
        new_q0 = (q2 + q1 + 2 * q0 + 2 * p0 + p1 + p2 + 4) // 8
        new_q1 = (q2 + 2 * q1 + 2 * q0 + 2 * p0 + p1 + 4) // 8
        new_q2 = (4 * q2 + 2 * q1 + q0 + p0 + 4) // 8
        return [new_p2, new_p1, new_p0, new_q0, new_q1, new_q2], "strong", []

    # Weak filter
    delta = clip(-tc, tc, (4 * (q0 - p0) + (p1 - q1) + 4) // 8)
    clips = []
    for value in (p0 + delta, q0 - delta):
        if value < 0:
            clips.append(0)
        elif value > 255:
            clips.append(255)
    new_p0 = clip(0, 255, p0 + delta)
    new_q0 = clip(0, 255, q0 - delta)
    return [p2, p1, new_p0, new_q0, q1, q2], "weak", clips


def vertical_edge_strength(estimates, width_mb, row, left_column, internal):
    if internal:
        return estimates[row * width_mb + left_column]
    left = estimates[row * width_mb + left_column]
    right = estimates[row * width_mb + left_column + 1]
    if left == 0 or right == 0:
        return 0
    return (left + right + 1) // 2


def new_statistics():
    return {"off": 0, "none": 0, "weak": 0, "strong": 0, "clip0": 0, "clip255": 0}


def record(statistics, path, clips):
    statistics[path] += 1
    for bound in clips:
        statistics["clip%d" % bound] += 1


def vertical_pass(plane, mb_size, estimates, width_mb, settings, statistics):
    result = [list(line) for line in plane]
    for y, line in enumerate(plane):
        row = y // mb_size
        for x in range(8, len(line), 8):
            internal = x % mb_size != 0
            strength = vertical_edge_strength(estimates, width_mb, row, (x - 1) // mb_size, internal)
            filtered, path, clips = filter_line(line[x - 3:x + 3], strength, settings)
            record(statistics, path, clips)
            result[y][x - 3:x + 3] = filtered
    return result


def horizontal_pass(plane, mb_size, estimates, width_mb, settings, statistics):
    result = [list(line) for line in plane]
    for y in range(8, len(plane), 8):
        row = y // mb_size
        for x in range(len(plane[0])):
            strength = estimates[row * width_mb + x // mb_size]
            filtered, path, clips = filter_line([plane[y + i][x] for i in range(-3, 3)], strength, settings)
            record(statistics, path, clips)
            for i in range(6):
                result[y - 3 + i][x] = filtered[i]
    return result


def deblock(picture, estimates, settings, statistics=None):
    """Return the filtered picture, counting the edge-line paths into statistics."""
    if statistics is None:
        statistics = {"vertical": new_statistics(), "horizontal": new_statistics()}
    planes = []
    for plane, mb_size in zip(picture.planes(), (16, 8, 8)):
        after_vertical = vertical_pass(plane, mb_size, estimates, picture.width_mb, settings,
                                       statistics["vertical"])
        planes.append(horizontal_pass(after_vertical, mb_size, estimates, picture.width_mb, settings,
                                      statistics["horizontal"]))
    return Picture(picture.width_mb, picture.height_mb, *planes)


# Streams


def pack(samples):
    word = 0
    for i, sample in enumerate(samples):
        assert 0 <= sample <= 255
        word |= sample << (8 * i)
    return word


def input_beats(picture):
    """Return the input beats (tlast, tuser, tdata) of one picture."""
    beats = []
    for row in range(picture.height_mb):
        for column in range(picture.width_mb):
            blocks = luma_blocks(picture, row, column)
            blocks.append(block_of(picture.cb, 8 * row, 8 * column))
            blocks.append(block_of(picture.cr, 8 * row, 8 * column))
            words = [pack(line[half * 4:half * 4 + 4]) for block in blocks for line in block for half in (0, 1)]
            for index, word in enumerate(words):
                first = row == 0 and column == 0 and index == 0
                beats.append((int(index == MB_BEATS - 1), int(first), word))
    return beats


def output_lines(row, height_mb, lines_per_mb):
    """Return the plane lines that output MB row carries."""
    first = 0 if row == 0 else lines_per_mb * row - 3
    last = lines_per_mb * height_mb - 1 if row == height_mb else lines_per_mb * row + lines_per_mb - 4
    return range(first, last + 1)


def output_beats(filtered):
    """Return the output beats (tlast, tuser, tdata) of one filtered picture."""
    beats = []
    for row in range(filtered.height_mb + 1):
        for column in range(filtered.width_mb):
            words = []
            for plane, mb_size in zip(filtered.planes(), (16, 8, 8)):
                left = mb_size * column
                for y in output_lines(row, filtered.height_mb, mb_size):
                    line = plane[y][left:left + mb_size]
                    words.extend(pack(line[i:i + 4]) for i in range(0, mb_size, 4))
            for index, word in enumerate(words):
                first = row == 0 and column == 0 and index == 0
                beats.append((int(index == len(words) - 1), int(first), word))
    return beats


# Registers


def register_writes(settings):
    """Return the (address, data) writes that load settings after a reset."""
    writes = [
        (ADDR_PIC_SIZE, settings.width_mb | settings.height_mb << 16),
        (ADDR_EST_CTRL, settings.conf_thresh),
        (ADDR_FILT_CTRL, settings.alpha_scale | settings.beta_scale << 8 | settings.tc_scale << 16),
    ]
    for k in range(8):
        for l in range(8):
            if settings.wmat[k][l] != WMAT_RESET:
                writes.append((ADDR_WMAT + 4 * (8 * k + l), settings.wmat[k][l]))
    return writes


# Whole run


@dataclass
class Result:
    estimates: list
    filtered: list
    in_beats: list
    out_beats: list
    statistics: dict


def run(pictures, settings):
    """Process pictures back to back with one set of settings."""
    settings.check()
    statistics = {"vertical": new_statistics(), "horizontal": new_statistics()}
    result = Result([], [], [], [], statistics)
    for picture in pictures:
        assert (picture.width_mb, picture.height_mb) == (settings.width_mb, settings.height_mb)
        estimates = picture_estimates(picture, settings)
        filtered = deblock(picture, estimates, settings, statistics)
        result.estimates.extend(estimates)
        result.filtered.append(filtered)
        result.in_beats.extend(input_beats(picture))
        result.out_beats.extend(output_beats(filtered))
    return result
