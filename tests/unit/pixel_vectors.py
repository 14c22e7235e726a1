#!/usr/bin/env python3
"""Write stimulus and expected output for the pixel path unit test."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bnr_model  # noqa: E402

# Each case folder holds hex words for $readmemh: info.hex (input beats, output beats, 0, MBs, width_mb,
# height_mb, pictures), in.hex and out.hex ({tlast, tuser, tdata}), est.hex (the estimate of every MB, fed as
# the estimate stream), settings.hex (FILT_CTRL) and map.hex (for every output beat the input beat that
# carries its samples, or ffffffff for the held lines). Cases of tests/cases are taken as they are; the own
# cases use blocky content and random estimates, so that every filter path is taken without the estimator.
HELD = 0xFFFFFFFF
FILT_CTRL_RESET = 12 | 8 << 8 | 16 << 16

# name: (width_mb, height_mb, pictures, seed)
OWN_CASES = {
    "w1": (1, 3, 1, 11),
    "w2": (2, 3, 1, 12),
    "w3": (3, 2, 1, 13),
    "w5": (5, 3, 1, 14),
    "high1": (6, 1, 1, 15),
    "single2": (1, 1, 2, 16),
    "back2": (7, 3, 2, 17),
    "w9": (9, 4, 1, 18),
}

SPEC_CASES = ("narrow", "flat", "single", "mixed", "hist_bins", "workload", "wide", "wide2")


def blocky_plane(rng, width, height, mb_size):
    """Smooth ramps with a random offset per 8x8 block, some noise, flat and clipped blocks."""
    gx = rng.uniform(-1.5, 1.5)
    gy = rng.uniform(-1.5, 1.5)
    base = rng.randint(60, 190)
    kinds = {}
    plane = []
    for y in range(height):
        line = []
        for x in range(width):
            block = (y // 8, x // 8)
            if block not in kinds:
                kind = rng.choices(("step", "noise", "flat", "low", "high"), (70, 8, 8, 7, 7))[0]
                kinds[block] = (kind, rng.randint(-14, 14), rng.randint(0, 255))
            kind, offset, level = kinds[block]
            if kind == "noise":
                value = rng.randint(0, 255)
            elif kind == "flat":
                value = level
            elif kind == "low":
                value = rng.randint(0, 6) + offset // 4
            elif kind == "high":
                value = 255 - rng.randint(0, 6) + offset // 4
            else:
                value = int(base + gx * (x % 64) + gy * (y % 64)) + offset + rng.randint(-2, 2)
            line.append(max(0, min(255, value)))
        plane.append(line)
    return plane


def own_picture(rng, width_mb, height_mb):
    return bnr_model.Picture(width_mb, height_mb,
                             blocky_plane(rng, 16 * width_mb, 16 * height_mb, 16),
                             blocky_plane(rng, 8 * width_mb, 8 * height_mb, 8),
                             blocky_plane(rng, 8 * width_mb, 8 * height_mb, 8))


def beat_map(width_mb, height_mb, pictures):
    """Return, for every output beat, the input beat that carries the same four samples."""
    source = {}
    for row in range(height_mb):
        for column in range(width_mb):
            first = 96 * (row * width_mb + column)
            for index in range(96):
                block, within = divmod(index, 16)
                line, half = divmod(within, 2)
                if block < 4:
                    key = (0, 16 * row + 8 * (block // 2) + line, 16 * column + 8 * (block % 2) + 4 * half)
                else:
                    key = (block - 3, 8 * row + line, 8 * column + 4 * half)
                source[key] = first + index
    beats = []
    for row in range(height_mb + 1):
        for column in range(width_mb):
            for plane, mb_size in enumerate((16, 8, 8)):
                size = 16 if plane == 0 else 8
                for y in bnr_model.output_lines(row, height_mb, size):
                    for x in range(size * column, size * (column + 1), 4):
                        held = y % size >= size - 3
                        beats.append(HELD if held else source[(plane, y, x)])
    total = []
    per_picture = 96 * width_mb * height_mb
    for picture in range(pictures):
        total.extend(beat if beat == HELD else beat + picture * per_picture for beat in beats)
    return total


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def beat_word(beat):
    tlast, tuser, tdata = beat
    return tlast << 33 | tuser << 32 | tdata


def write_own_case(folder, name):
    width_mb, height_mb, pictures, seed = OWN_CASES[name]
    rng = random.Random(seed)
    settings = bnr_model.Settings(width_mb, height_mb, alpha_scale=rng.randint(8, 40),
                                  beta_scale=rng.randint(4, 24), tc_scale=rng.randint(8, 48))
    in_beats = []
    out_beats = []
    estimates = []
    for _ in range(pictures):
        picture = own_picture(rng, width_mb, height_mb)
        picture_estimates = [rng.choice((0, rng.randint(1, 31), rng.randint(1, 31), rng.randint(1, 31)))
                             for _ in range(width_mb * height_mb)]
        filtered = bnr_model.deblock(picture, picture_estimates, settings)
        in_beats.extend(bnr_model.input_beats(picture))
        out_beats.extend(bnr_model.output_beats(filtered))
        estimates.extend(picture_estimates)
    write_words(os.path.join(folder, "info.hex"),
                [len(in_beats), len(out_beats), 0, len(estimates), width_mb, height_mb, pictures], 8)
    write_words(os.path.join(folder, "in.hex"), [beat_word(beat) for beat in in_beats], 9)
    write_words(os.path.join(folder, "out.hex"), [beat_word(beat) for beat in out_beats], 9)
    write_words(os.path.join(folder, "est.hex"), estimates, 2)
    filt_ctrl = settings.alpha_scale | settings.beta_scale << 8 | settings.tc_scale << 16
    write_words(os.path.join(folder, "settings.hex"), [filt_ctrl], 8)
    write_words(os.path.join(folder, "map.hex"), beat_map(width_mb, height_mb, pictures), 8)


def write_spec_case(folder, name):
    source = os.path.join(ROOT, "tests", "cases", name)
    for file_name in ("info.hex", "in.hex", "out.hex", "est.hex"):
        with open(os.path.join(source, file_name)) as handle:
            text = handle.read()
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write(text)
    info = read_words(os.path.join(source, "info.hex"))
    filt_ctrl = FILT_CTRL_RESET
    for word in read_words(os.path.join(source, "regs.hex")):
        if word >> 32 == bnr_model.ADDR_FILT_CTRL:
            filt_ctrl = word & 0xFFFFFF
    write_words(os.path.join(folder, "settings.hex"), [filt_ctrl], 8)
    write_words(os.path.join(folder, "map.hex"), beat_map(info[4], info[5], info[6]), 8)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    arguments = parser.parse_args()
    names = arguments.cases or list(OWN_CASES) + list(SPEC_CASES)
    for name in names:
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        if name in OWN_CASES:
            write_own_case(folder, name)
        elif os.path.isdir(os.path.join(ROOT, "tests", "cases", name)):
            write_spec_case(folder, name)
        else:
            print("unknown case %s" % name)
            return 1
        print("case %s written" % name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
