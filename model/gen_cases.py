"""Slaney-BNR test case generator."""

import argparse
import functools
import os
import random
import sys
import time

import bnr_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# MPEG-2 default intra quantizer matrix, W[k][l] with k vertical
INTRA_WEIGHTS = (
    (8, 16, 19, 22, 26, 27, 29, 34),
    (16, 16, 22, 24, 27, 29, 34, 37),
    (19, 22, 26, 27, 29, 34, 34, 38),
    (22, 22, 26, 27, 29, 34, 37, 40),
    (22, 26, 27, 29, 32, 35, 40, 48),
    (26, 27, 29, 32, 35, 40, 48, 58),
    (26, 27, 29, 34, 38, 46, 56, 69),
    (27, 29, 35, 38, 46, 56, 69, 83),
)


def intra_wmat():
    """Return M = 2^12 x 16 / W x 1/2 for the default intra matrix.

    A bin scale of 1/2 puts the levels of quantiser_scale_code q (quantiser_scale 2q) on the multiples of q.
    """
    return [[(2 * 2 ** 15 + weight) // (2 * weight) for weight in row] for row in INTRA_WEIGHTS]


# Synthesis transform


def nearest(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def inverse_basis():
    """Return B[k][y] = T[k][y] 2^22 / |T[k]|^2, the scaled inverse of the model's transform."""
    basis = []
    for row in model.T:
        norm = sum(value * value for value in row)
        basis.append([nearest(value << 22, norm) for value in row])
    return basis


INVERSE = inverse_basis()


def inverse_dct(coefficients):
    """Return the 8 x 8 sample offsets from 128 for coefficients F[k][l]."""
    partial = [[sum(coefficients[k][l] * INVERSE[l][x] for l in range(8)) for x in range(8)] for k in range(8)]
    return [[nearest(sum(INVERSE[k][y] * partial[k][x] for k in range(8)), 1 << 28) for x in range(8)]
            for y in range(8)]


def code_block(block, code):
    """Intra-code one block at quantiser_scale_code code and return the decoded samples."""
    coefficients = model.forward_dct(block)
    scale = 2 * code
    decoded = [[0] * 8 for _ in range(8)]
    for k in range(8):
        for l in range(8):
            value = coefficients[k][l]
            sign = -1 if value < 0 else 1
            if k == 0 and l == 0:
                decoded[0][0] = 8 * sign * nearest(abs(value), 8)
                continue
            weight = INTRA_WEIGHTS[k][l]
            level = min(2047, (32 * abs(value) + weight * scale) // (2 * weight * scale))
            decoded[k][l] = max(-2048, min(2047, sign * (2 * level * weight * scale // 32)))

    # Apply MPEG-2 mismatch control
    if sum(sum(row) for row in decoded) % 2 == 0:
        decoded[7][7] += -1 if decoded[7][7] % 2 else 1

    offsets = inverse_dct(decoded)
    return [[max(0, min(255, 128 + offset)) for offset in row] for row in offsets]


# Source content


class Grid:
    """Random values on a square grid of the given spacing, bilinearly interpolated."""

    def __init__(self, rng, width, height, spacing, low, high):
        self.spacing = spacing
        columns = width // spacing + 2
        rows = height // spacing + 2
        self.values = [[rng.randint(low, high) for _ in range(columns)] for _ in range(rows)]

    def at(self, x, y):
        s = self.spacing
        gx, fx = divmod(x, s)
        gy, fy = divmod(y, s)
        v = self.values
        total = (v[gy][gx] * (s - fx) * (s - fy) + v[gy][gx + 1] * fx * (s - fy)
                 + v[gy + 1][gx] * (s - fx) * fy + v[gy + 1][gx + 1] * fx * fy)
        return total // (s * s)


class Region:
    """Content of an MB, which is "coded" at a quantiser_scale_code, "noise" or "flat"."""

    def __init__(self, kind, code=0, texture=32, bias=0, level=128):
        self.kind = kind
        self.code = code
        self.texture = texture
        self.bias = bias
        self.level = level


def source_plane(rng, width, height, mb_size, region_of, texture_scale):
    base = Grid(rng, width, height, 4 * mb_size, 50, 205)
    coarse = Grid(rng, width, height, 4, -128, 127)
    fine = Grid(rng, width, height, 2, -128, 127)
    plane = []
    for y in range(height):
        line = []
        for x in range(width):
            region = region_of(y // mb_size, x // mb_size)
            if region.kind == "noise":
                line.append(rng.randint(0, 255))
                continue
            if region.kind == "flat":
                line.append(region.level)
                continue
            amplitude = region.texture * texture_scale // 4
            value = (base.at(x, y) + region.bias + amplitude * coarse.at(x, y) // 128
                     + amplitude * fine.at(x, y) // 256)
            line.append(max(0, min(255, value)))
        plane.append(line)
    return plane


def synthesize(seed, width_mb, height_mb, region_of):
    """Return a decoded picture whose MBs are coded as region_of(row, column) says."""
    rng = random.Random(seed)
    luma = source_plane(rng, 16 * width_mb, 16 * height_mb, 16, region_of, 4)
    cb = source_plane(rng, 8 * width_mb, 8 * height_mb, 8, region_of, 2)
    cr = source_plane(rng, 8 * width_mb, 8 * height_mb, 8, region_of, 2)
    picture = model.Picture(width_mb, height_mb, luma, cb, cr)
    for row in range(height_mb):
        for column in range(width_mb):
            region = region_of(row, column)
            if region.kind != "coded":
                continue
            for plane, mb_size in zip(picture.planes(), (16, 8, 8)):
                for top in range(mb_size * row, mb_size * (row + 1), 8):
                    for left in range(mb_size * column, mb_size * (column + 1), 8):
                        decoded = code_block(model.block_of(plane, top, left), region.code)
                        for y in range(8):
                            plane[top + y][left:left + 8] = decoded[y]
    return picture


def banded(bands):
    """Return a region map of vertical bands, given as (first column, Region) in order."""
    def region_of(row, column):
        chosen = bands[0][1]
        for first, region in bands:
            if column >= first:
                chosen = region
        return chosen
    return region_of


def by_row(rows):
    """Return a region map with one banded map per MB row."""
    def region_of(row, column):
        return rows[row](row, column)
    return region_of


# Cases


def case_workload():
    width, height = 24, 4
    first = by_row([
        banded([(0, Region("coded", 4, 24)), (12, Region("coded", 10, 32))]),
        banded([(0, Region("coded", 16, 40)), (12, Region("coded", 7, 28))]),
        banded([(0, Region("coded", 23, 48)), (8, Region("flat", level=90)), (16, Region("coded", 12, 36))]),
        banded([(0, Region("noise")), (8, Region("coded", 31, 56)), (16, Region("coded", 3, 20))]),
    ])
    second = by_row([
        banded([(0, Region("coded", 20, 44)), (12, Region("coded", 5, 24))]),
        banded([(0, Region("coded", 9, 32, bias=60)), (12, Region("coded", 27, 52))]),
        banded([(0, Region("coded", 13, 36)), (12, Region("coded", 18, 40, bias=-70))]),
        banded([(0, Region("coded", 6, 28)), (12, Region("coded", 25, 48))]),
    ])
    pictures = [synthesize(101, width, height, first), synthesize(102, width, height, second)]
    settings = model.Settings(width, height, wmat=intra_wmat())
    return pictures, settings, [first, second]


WIDE_CODES = (2, 3, 5, 8, 12, 17, 23, 31, 6, 11)


def wide_map(offset):
    def region_of(row, column):
        segment = (column // 40 + 3 * row + offset) % 12
        if segment == 10:
            return Region("noise")
        if segment == 11:
            return Region("flat", level=60 + 20 * row)
        code = WIDE_CODES[segment]
        return Region("coded", code, 20 + code + 8 * (segment % 3), bias=(-60, 0, 60)[(segment + row) % 3])
    return region_of


def case_wide():
    width, height = 480, 2
    region_of = wide_map(0)
    return [synthesize(201, width, height, region_of)], model.Settings(width, height, wmat=intra_wmat()), [region_of]


def case_wide2():
    width, height = 480, 2
    maps = [wide_map(5), wide_map(8)]
    pictures = [synthesize(301, width, height, maps[0]), synthesize(302, width, height, maps[1])]
    return pictures, model.Settings(width, height, wmat=intra_wmat()), maps


def case_narrow():
    width, height = 1, 5
    codes = (8, 15, 4, 26, 11)
    region_of = by_row([banded([(0, Region("coded", code, 24 + code))]) for code in codes])
    return [synthesize(401, width, height, region_of)], model.Settings(width, height, wmat=intra_wmat()), [region_of]


def case_flat():
    width, height = 7, 1
    region_of = banded([(0, Region("coded", 6, 28)), (4, Region("coded", 19, 44))])
    return [synthesize(501, width, height, region_of)], model.Settings(width, height, wmat=intra_wmat()), [region_of]


def case_single():
    width, height = 1, 1
    region_of = banded([(0, Region("coded", 9, 36))])
    return [synthesize(601, width, height, region_of)], model.Settings(width, height, wmat=intra_wmat()), [region_of]


def plant_clip_lines(picture, row, column, high):
    """Write edge lines at the MB's inner vertical luma edge that the weak filter must clip."""
    ramp = [255, 255, 255, 255, 240, 195] if high else [0, 0, 0, 0, 15, 60]
    x = 16 * column + 8
    for line in range(4):
        samples = ramp if line % 2 == 0 else ramp[::-1]
        picture.y[16 * row + 2 + line][x - 3:x + 3] = samples


def case_mixed():
    width, height = 12, 3
    region_of = by_row([
        banded([(0, Region("coded", 5, 28)), (6, Region("coded", 14, 40, bias=110))]),
        banded([(0, Region("coded", 24, 64, bias=-80)), (4, Region("noise")), (8, Region("flat", level=200))]),
        banded([(0, Region("coded", 9, 40)), (6, Region("coded", 31, 56))]),
    ])
    wmat = intra_wmat()
    wmat[7][6] = 65536
    wmat[7][7] = 131071
    settings = model.Settings(width, height, conf_thresh=100, alpha_scale=40, beta_scale=24, tc_scale=40, wmat=wmat)
    picture = synthesize(701, width, height, region_of)
    for column in (9, 10):
        plant_clip_lines(picture, 0, column, True)
    for column in (1, 2):
        plant_clip_lines(picture, 1, column, False)
    return [picture], settings, [region_of]


HIST_BAND = 1
HIST_PATTERN = (6, 9, 6, 6, 6, 9, 6, 6, 9, 6, 6, 9, 6, 6, 9, 6)


def band_cycles(band):
    """Return the positions of one band in column-transform cycle order within a block."""
    return [position for cycle in model.column_order() for position in cycle if model.band_of(position[0]) == band]


def counted_histogram(bins_in_order, bypass_stages):
    """Count one band's bins through a read-modify-write pipeline with the given bypass depth.

    A count reads memory that holds the writes of counts three or more places
    earlier and takes a newer word only from its bypass stages, so a shallow
    bypass loses counts. Each write changes only its own lane.
    """
    memory = {}
    written = []

    def land(entry):
        word, lane, value = entry
        memory.setdefault(word, {})[lane] = value[lane]

    for index, position in enumerate(bins_in_order):
        if index >= 3:
            land(written[index - 3])
        word, lane = divmod(position, 8)
        base = dict(memory.get(word, {}))
        for distance in range(1, bypass_stages + 1):
            if index - distance >= 0 and written[index - distance][0] == word:
                base = dict(written[index - distance][2])
                break
        base[lane] = base.get(lane, 0) + 1
        written.append((word, lane, base))
    for entry in written[max(0, len(written) - 3):]:
        land(entry)
    counts = [0] * model.HIST_BINS
    for word, lanes in memory.items():
        for lane, value in lanes.items():
            counts[8 * word + lane] = value
    return counts


def case_hist_bins():
    width, height = 8, 1
    positions = band_cycles(HIST_BAND)

    # Build one block from the band's coefficients alone
    wanted = [[0] * 8 for _ in range(8)]
    for index, (k, l) in enumerate(positions):
        wanted[k][l] = (24, -32, 28, -20)[index % 4]
    offsets = inverse_dct(wanted)
    swing = max(abs(value) for row in offsets for value in row)
    limit = (127 - swing) // 2
    picture = model.blank_picture(width, height)
    rng = random.Random(801)
    for column in range(width):
        for index in range(4):

            # Keep DC steps even so that every AC coefficient stays the same
            level = 2 * rng.randint(-limit, limit)
            top = 8 * (index // 2)
            left = 16 * column + 8 * (index % 2)
            for y in range(8):
                for x in range(8):
                    picture.y[top + y][left + x] = 128 + level + offsets[y][x]
        for plane in (picture.cb, picture.cr):
            level = rng.randint(96, 160)
            for y in range(8):
                for x in range(8):
                    plane[y][8 * column + x] = level + (x + y) % 3
    # Set the band's weights to put each coefficient in its bin
    coefficients = model.forward_dct(model.block_of(picture.y, 0, 0))
    wmat = [[0] * 8 for _ in range(8)]
    wmat[0][0] = model.WMAT_RESET
    for index, (k, l) in enumerate(positions):
        magnitude = abs(coefficients[k][l])
        wmat[k][l] = nearest(HIST_PATTERN[index] << 12, magnitude)

    # Check every block, the other bands sitting in bin 0 at a weight of 0
    for column in range(width):
        for block in model.luma_blocks(picture, 0, column):
            found = model.forward_dct(block)
            for index, (k, l) in enumerate(positions):
                assert model.bin_of(found[k][l], wmat[k][l]) == HIST_PATTERN[index]
    settings = model.Settings(width, height, wmat=wmat)
    return [picture], settings, None


def lost_count_estimates(pictures, settings, bypass_stages):
    """Return the estimates a histogram with the given bypass depth would give."""
    result = []
    for picture in pictures:
        histograms = []
        for row in range(picture.height_mb):
            for column in range(picture.width_mb):
                sequences = [[] for _ in range(model.BANDS)]
                for block in model.luma_blocks(picture, row, column):
                    coefficients = model.forward_dct(block)
                    for cycle in model.column_order():
                        for k, l in cycle:
                            if (k, l) != (0, 0):
                                bin_number = model.bin_of(coefficients[k][l], settings.wmat[k][l])
                                sequences[model.band_of(k)].append(bin_number)
                histograms.append([counted_histogram(sequence, bypass_stages) for sequence in sequences])
        windows = model.windows(histograms, picture.width_mb)
        result.extend(model.estimate(window, settings.conf_thresh) for window in windows)
    return result


SIZED_CODES = (6, 13, 21, 4, 27, 9, 17, 2)


def sized_map(offset):
    """Return a region map of coded MBs whose code changes every MB, with one noise MB at row 1, column 1."""
    def region_of(row, column):
        if (row, column) == (1, 1):
            return Region("noise")
        code = SIZED_CODES[(3 * row + column + offset) % len(SIZED_CODES)]
        return Region("coded", code, 24 + code, bias=(-40, 0, 40)[(row + column) % 3])
    return region_of


def sized_case(width, height, pictures=1):
    """Return pictures of one size with every setting but PIC_SIZE at its reset value."""
    seed = 900 + 16 * width + height
    maps = [sized_map(width + height + p) for p in range(pictures)]
    synthesized = [synthesize(seed + 1000 * p, width, height, maps[p]) for p in range(pictures)]
    return synthesized, model.Settings(width, height), maps


SIZES = ((6, 1, 1), (2, 1, 3), (1, 2, 1), (3, 1, 1), (2, 2, 1), (4, 1, 1), (3, 2, 1), (5, 2, 1), (8, 2, 1))


CASES = {
    "workload": case_workload,
    "wide": case_wide,
    "wide2": case_wide2,
    "narrow": case_narrow,
    "flat": case_flat,
    "single": case_single,
    "mixed": case_mixed,
    "hist_bins": case_hist_bins,
}

# Pictures of the small sizes at the reset settings, named size_WxH
for width, height, pictures in SIZES:
    CASES["size_%dx%d" % (width, height)] = functools.partial(sized_case, width, height, pictures)


# Output files


def write_words(path, words, digits):
    with open(path, "w") as stream:
        for word in words:
            assert 0 <= word < 1 << (4 * digits)
            stream.write("%0*x\n" % (digits, word))


def beat_word(beat):
    last, user, data = beat
    return last << 33 | user << 32 | data


def write_case(folder, pictures, settings, result):
    os.makedirs(folder, exist_ok=True)
    writes = model.register_writes(settings)
    mbs = sum(picture.width_mb * picture.height_mb for picture in pictures)
    info = [len(result.in_beats), len(result.out_beats), len(writes), mbs,
            settings.width_mb, settings.height_mb, len(pictures)]
    write_words(os.path.join(folder, "info.hex"), info, 8)
    write_words(os.path.join(folder, "regs.hex"), [address << 32 | data for address, data in writes], 11)
    write_words(os.path.join(folder, "in.hex"), [beat_word(beat) for beat in result.in_beats], 9)
    write_words(os.path.join(folder, "out.hex"), [beat_word(beat) for beat in result.out_beats], 9)
    write_words(os.path.join(folder, "est.hex"), result.estimates, 2)


# Reports


def estimate_report(pictures, maps, estimates):
    """Count coded MBs estimated at their code, apart for windows within one region and across two."""
    counts = {"within": [0, 0], "across": [0, 0]}
    index = 0
    for picture, region_of in zip(pictures, maps):
        for row in range(picture.height_mb):
            for column in range(picture.width_mb):
                region = region_of(row, column)
                if region.kind == "coded":
                    window = [region_of(row, column - j) for j in range(min(column, model.WINDOW_MBS - 1) + 1)]
                    alike = all(other.kind == "coded" and other.code == region.code for other in window)
                    entry = counts["within" if alike else "across"]
                    entry[0] += estimates[index] == region.code
                    entry[1] += 1
                index += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            sys.exit("unknown case %s" % name)

    for name in names:
        start = time.time()
        print("%s: synthesizing" % name, flush=True)
        pictures, settings, maps = CASES[name]()
        print("%s: running the model" % name, flush=True)
        result = model.run(pictures, settings)
        mbs = sum(picture.width_mb * picture.height_mb for picture in pictures)
        assert len(result.in_beats) == model.MB_BEATS * mbs
        assert len(result.out_beats) == model.MB_BEATS * mbs

        # Check the lost-count case
        if name == "hist_bins":
            for stages in (0, 1):
                lost = lost_count_estimates(pictures, settings, stages)
                changed = sum(1 for a, b in zip(lost, result.estimates) if a != b)
                print("%s: bypass of %d stages gives %s, %d of %d estimates change"
                      % (name, stages, lost, changed, mbs), flush=True)
                assert changed == mbs
            assert lost_count_estimates(pictures, settings, 2) == result.estimates

        # Check that every filter path is hit
        if name == "mixed":
            for direction in ("vertical", "horizontal"):
                for path in ("off", "none", "weak", "strong"):
                    assert result.statistics[direction][path] > 0
            assert result.statistics["vertical"]["clip0"] > 0
            assert result.statistics["vertical"]["clip255"] > 0
            assert 0 in result.estimates
            default = model.Settings(settings.width_mb, settings.height_mb, wmat=settings.wmat)
            thresholded = sum(1 for picture in pictures
                              for a, b in zip(model.picture_estimates(picture, default), result.estimates)
                              if a != b)
            print("%s: %d estimates differ from those at the reset conf_thresh" % (name, thresholded))

        write_case(os.path.join(arguments.out, name), pictures, settings, result)
        # Report
        print("%s: %d MBs, %d input beats, %d output beats, %d register writes"
              % (name, mbs, len(result.in_beats), len(result.out_beats), len(model.register_writes(settings))))
        if mbs <= 96:
            print("%s: estimates %s" % (name, result.estimates))
        else:
            spread = sorted((value, result.estimates.count(value)) for value in set(result.estimates))
            print("%s: estimates %s" % (name, " ".join("%d:%d" % item for item in spread)))
        zeros = sum(1 for value in result.estimates if value == 0)
        print("%s: %d estimates of 0" % (name, zeros))
        if maps:
            counts = estimate_report(pictures, maps, result.estimates)
            for kind in ("within", "across"):
                place = "inside one region" if kind == "within" else "across regions"
                print("%s: %d of %d coded MBs with a window %s estimated at their code"
                      % (name, counts[kind][0], counts[kind][1], place))
        for direction in ("vertical", "horizontal"):
            counts = result.statistics[direction]
            print("%s: %s edge lines %s" % (name, direction,
                                            " ".join("%s %d" % item for item in counts.items())))
        print("%s: done in %.1f s" % (name, time.time() - start), flush=True)


if __name__ == "__main__":
    main()
