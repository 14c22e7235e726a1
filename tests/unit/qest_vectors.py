#!/usr/bin/env python3
"""Write coefficient streams and expected estimates for the estimator unit test.

Each case folder holds stream.hex (one cycle a line: op[31:30], mb_last[29], row_first[28], count[27:24],
bins[23:0] with lane 0 in [5:0]), est.hex (the expected estimate of every MB in order) and info.hex (number of
stream lines, number of MBs, conf_thresh). Op 0 is an idle cycle, 1 a coefficient cycle, 2 a checkerboard fill of the
banks followed by initialization. The estimates come from the reference model.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import bnr_model  # noqa: E402

OP_IDLE = 0
OP_COEF = 1
OP_INIT = 2
BANDS = bnr_model.BANDS
BINS = bnr_model.HIST_BINS


def band_slots(band):
    return 60 if band == 0 else 64


def padded(histogram, rng):
    """Fill each band up to its counted positions with bins 0 and 63, which the score leaves out."""
    for band in range(BANDS):
        missing = band_slots(band) - sum(histogram[band])
        assert missing >= 0
        for _ in range(missing):
            histogram[band][0 if rng.random() < 0.8 else BINS - 1] += 1
    return histogram


def quantized_histogram(rng, small=False):
    step = rng.randint(2, 3) if small else rng.randint(1, 31)
    lattice = rng.uniform(0.3, 0.95)
    zeros = rng.uniform(0.0, 0.6)
    histogram = bnr_model.empty_histogram()
    for band in range(BANDS):
        for _ in range(band_slots(band)):
            draw = rng.random()
            if draw < zeros:
                position = 0
            elif draw < zeros + (1 - zeros) * lattice:
                if small:
                    multiple = rng.randint(1, (BINS - 2) // step)
                else:
                    multiple = 1
                    while rng.random() < 0.4:
                        multiple += 1
                position = min(step * multiple, BINS - 1)
            else:
                position = rng.randint(1, BINS - 1)
            histogram[band][position] += 1
    return histogram


def noise_histogram(rng):
    histogram = bnr_model.empty_histogram()
    for band in range(BANDS):
        for _ in range(band_slots(band)):
            histogram[band][rng.randint(0, BINS - 1)] += 1
    return histogram


def flat_histogram(rng):
    return padded(bnr_model.empty_histogram(), rng)


def tie_histogram(rng):
    """Search for a sparse histogram whose best score is shared by two candidates."""
    while True:
        histogram = bnr_model.empty_histogram()
        for _ in range(rng.randint(2, 3)):
            band = rng.randrange(BANDS)
            room = band_slots(band) - sum(histogram[band])
            if room > 0:
                histogram[band][rng.randint(1, BINS - 2)] += rng.randint(1, min(room, 30))
        table = bnr_model.scores(histogram)
        best = max(table.values())
        if best > 0 and sum(1 for q in table if table[q] == best) >= 2:
            return padded(histogram, rng)


def make_histogram(kind, rng):
    if kind == "quantized":
        return quantized_histogram(rng)
    if kind == "small":
        return quantized_histogram(rng, small=True)
    if kind == "noise":
        return noise_histogram(rng)
    if kind == "flat":
        return flat_histogram(rng)
    return tie_histogram(rng)


def pick_kind(rng, ties, small):
    draw = rng.random()
    if draw < small:
        return "small"
    draw = rng.random()
    if draw < ties:
        return "tie"
    if draw < ties + 0.1:
        return "noise"
    if draw < ties + 0.15:
        return "flat"
    return "quantized"


def cycles_of(histogram, rng):
    """Lay a histogram out as 64 coefficient cycles, lane 0 of each block's first cycle being DC."""
    lanes = []
    for band in range(BANDS):
        positions = [b for b in range(BINS) for _ in range(histogram[band][b])]
        rng.shuffle(positions)
        lanes.append(positions)
    cycles = []
    used = [0] * BANDS
    for cycle in range(64):
        bins = []
        counts = []
        for band in range(BANDS):
            if band == 0 and cycle % 16 == 0:
                bins.append(rng.randrange(BINS))
                counts.append(0)
            else:
                bins.append(lanes[band][used[band]])
                used[band] += 1
                counts.append(1)
        cycles.append((bins, counts))
    return cycles


def stream_word(op, last=0, row_first=0, counts=(0, 0, 0, 0), bins=(0, 0, 0, 0)):
    word = (op << 30) | (last << 29) | (row_first << 28)
    for lane in range(BANDS):
        word |= counts[lane] << (24 + lane)
        word |= bins[lane] << (6 * lane)
    return word


def write_case(folder, name, pictures, conf_thresh, pace, seed, ties, init_between, small=0.0):
    rng = random.Random(seed)
    stream = []
    estimates = []
    for index, (width_mb, height_mb) in enumerate(pictures):
        if index == 0 or init_between:
            # Let the last estimate of the previous picture finish, as a BIST run waits for it
            if index > 0:
                stream += [stream_word(OP_IDLE)] * 150
            stream.append(stream_word(OP_INIT))
        histograms = []
        for _ in range(width_mb * height_mb):
            histograms.append(make_histogram(pick_kind(rng, ties, small), rng))
        windows = bnr_model.windows(histograms, width_mb)
        if conf_thresh == "median":
            # Put the threshold on the median best score, so that one MB sits exactly on it
            best_scores = sorted(max(bnr_model.scores(window).values()) for window in windows)
            conf_thresh = best_scores[len(best_scores) // 2]
        estimates += [bnr_model.estimate(window, conf_thresh) for window in windows]
        for number, histogram in enumerate(histograms):
            row_first = int(number % width_mb == 0)
            cycles = cycles_of(histogram, rng)
            for cycle, (bins, counts) in enumerate(cycles):
                last = int(cycle == 63)
                stream.append(stream_word(OP_COEF, last, row_first, counts, bins))
                if not last and pace == "slow" and rng.random() < 0.2:
                    stream += [stream_word(OP_IDLE)] * rng.randint(1, 4)
            gap = 32 if pace == "full" else rng.randint(32, 60)
            stream += [stream_word(OP_IDLE)] * gap
    stream += [stream_word(OP_IDLE)] * 200

    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "stream.hex"), "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in stream)
    with open(os.path.join(path, "est.hex"), "w") as handle:
        handle.writelines(f"{value:02x}\n" for value in estimates)
    with open(os.path.join(path, "info.hex"), "w") as handle:
        handle.write(f"{len(stream):08x}\n{len(estimates):08x}\n{conf_thresh:08x}\n")
    spread = {q: estimates.count(q) for q in sorted(set(estimates))}
    print(f"{name}: {len(estimates)} MBs, {len(stream)} cycles, estimates {spread}")


CASES = {
    "narrow": dict(pictures=[(1, 12), (1, 6)], conf_thresh=0, pace="full", ties=0.5, init_between=True),
    "width2": dict(pictures=[(2, 6)], conf_thresh=0x40, pace="full", ties=0.2, init_between=False),
    "width7": dict(pictures=[(7, 3)], conf_thresh=0x40, pace="slow", ties=0.1, init_between=False),
    "width8": dict(pictures=[(8, 3), (8, 2)], conf_thresh=0x40, pace="full", ties=0.1, init_between=True),
    "wide": dict(pictures=[(20, 3)], conf_thresh=0x40, pace="full", ties=0.05, init_between=False),
    "thresholds": dict(pictures=[(20, 2)], conf_thresh="median", pace="slow", ties=0.05, init_between=False),
    "small": dict(pictures=[(1, 10), (3, 4)], conf_thresh=0, pace="full", ties=0.0, init_between=False, small=0.8),
    "saturated": dict(pictures=[(9, 2)], conf_thresh=0xFFFF, pace="full", ties=0.0, init_between=False),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="output folder, one subfolder a case")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for number, (name, settings) in enumerate(CASES.items()):
        write_case(args.folder, name, seed=args.seed * 100 + number, **settings)


if __name__ == "__main__":
    main()
