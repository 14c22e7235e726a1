#!/usr/bin/env python3
"""Write stimulus and expected values for the DCT and normalization unit test.

The expected coefficients and bins come from the reference model. The files are
hex words for $readmemh:
  info.hex   cycles, blocks
  luma.hex   one word a cycle: {valid, mb_first, row_first, data[31:0]}
  wmat.hex   64 words, entry 8k + l
  coef.hex   one word a coefficient cycle: {F lanes 3..0, 12 bits each}
  bins.hex   one word a coefficient cycle:
             {row_first, mb_last, mb_first, count[3:0], bin lanes 3..0, 6 bits each}
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bnr_model  # noqa: E402


def extreme_blocks():
    """Blocks at 0 and 255 that drive each coefficient to its largest magnitude."""
    blocks = []
    for k in range(8):
        for l in range(8):
            block = [[255 if bnr_model.T[k][y] * bnr_model.T[l][x] > 0 else 0 for x in range(8)] for y in range(8)]
            blocks.append(block)
            blocks.append([[255 - sample for sample in line] for line in block])
    return blocks


def pattern_blocks():
    flat_low = [[0] * 8 for _ in range(8)]
    flat_high = [[255] * 8 for _ in range(8)]
    checker = [[255 * ((x + y) % 2) for x in range(8)] for y in range(8)]
    checker_inverse = [[255 - sample for sample in line] for line in checker]
    stripes_v = [[255 * (x % 2) for x in range(8)] for y in range(8)]
    stripes_h = [[255 * (y % 2) for x in range(8)] for y in range(8)]
    ramp = [[(32 * x + 4 * y) % 256 for x in range(8)] for y in range(8)]
    mid = [[128] * 8 for _ in range(8)]
    return [flat_low, flat_high, checker, checker_inverse, stripes_v, stripes_h, ramp, mid]


def random_blocks(generator, count):
    blocks = []
    for index in range(count):
        kind = index % 3
        if kind == 0:
            block = [[generator.randrange(256) for _ in range(8)] for _ in range(8)]
        elif kind == 1:
            base = generator.randrange(256)
            block = [[min(255, max(0, base + generator.randint(-12, 12))) for _ in range(8)] for _ in range(8)]
        else:
            level = [generator.choice((0, 255, generator.randrange(256))) for _ in range(4)]
            block = [[level[(y // 4) * 2 + x // 4] for x in range(8)] for y in range(8)]
        blocks.append(block)
    return blocks


def column_tie_blocks(generator, count):
    """Search random blocks for exact ties in the column transform, which random content rarely hits."""
    blocks = []
    tried = 0
    while len(blocks) < count:
        tried += 1
        base = generator.randrange(256)
        spread = generator.choice((4, 16, 64, 128))
        block = [[min(255, max(0, base + generator.randint(-spread, spread))) for _ in range(8)] for _ in range(8)]
        rows = bnr_model.row_transform(block)
        for k in range(8):
            for l in range(8):
                if sum(bnr_model.T[k][y] * rows[y][l] for y in range(8)) % 4096 == 2048:
                    if block not in blocks:
                        blocks.append(block)
    print(f"dct vectors: {count} blocks with column ties out of {tried} tried")
    return blocks


def weight_matrix(generator):
    """Mix of fixed and random weights, so that bins spread and ties occur."""
    fixed = [0, 1, 2048, 4096, 6144, 65536, 131071, 1024, 3072, 512, 256, 8192, 100, 4095, 16384, 40000]
    wmat = []
    for index in range(64):
        if index < len(fixed):
            wmat.append(fixed[index])
        elif index % 2:
            wmat.append(generator.randrange(1, 1 << 17))
        else:
            wmat.append(generator.choice((128, 256, 512, 1024, 2048)) * generator.randrange(1, 5))
    generator.shuffle(wmat)
    return wmat


def rounding_cases(block, wmat_rows):
    """Count exact ties and sticky-only cases at the three rounding points of one block."""
    counts = [0] * 6
    rows = bnr_model.row_transform(block)
    for y in range(8):
        for l in range(8):
            exact = sum(bnr_model.T[l][x] * (block[y][x] - 128) for x in range(8))
            counts[0] += exact % 16 == 8
            counts[1] += exact % 16 > 8
    for k in range(8):
        for l in range(8):
            exact = sum(bnr_model.T[k][y] * rows[y][l] for y in range(8))
            counts[2] += exact % 4096 == 2048
            counts[3] += exact % 4096 > 2048
            product = abs(bnr_model.rnd(exact, 12)) * wmat_rows[k][l]
            counts[4] += product % 4096 == 2048
            counts[5] += product % 4096 > 2048
    return counts


def beat_words(block):
    words = []
    for y in range(8):
        for half in range(2):
            word = 0
            for i in range(4):
                word |= block[y][4 * half + i] << (8 * i)
            words.append(word)
    return words


def gap(generator, mode):
    if mode == "full":
        return 0
    if mode == "sparse":
        return generator.choice((0, 0, 0, 1, 2, 3))
    return generator.choice((0, 0, 1, 5, 17, 40))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-mbs", type=int, default=40)
    parser.add_argument("--tie-mbs", type=int, default=8)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    blocks = extreme_blocks() + pattern_blocks() + random_blocks(generator, 4 * arguments.random_mbs)
    blocks += column_tie_blocks(generator, 4 * arguments.tie_mbs)
    while len(blocks) % 4:
        blocks.append(pattern_blocks()[len(blocks) % 8])
    mb_count = len(blocks) // 4
    wmat = weight_matrix(generator)
    wmat_rows = [wmat[8 * k:8 * k + 8] for k in range(8)]
    print(f"dct vectors: {len(blocks)} blocks in {mb_count} MBs, seed {arguments.seed}")

    # Stimulus, one word a cycle, with the MB gap and beat gaps of each MB's mode
    luma = []
    row_flags = []
    modes = ("full", "sparse", "bursty")
    for mb in range(mb_count):
        mode = modes[mb % 3]
        row_first = generator.randrange(2)
        mb_gap = generator.choice((0, 32, 33, 70)) if mb else 3
        luma.extend([0] * mb_gap)
        for index in range(4):
            for beat, word in enumerate(beat_words(blocks[4 * mb + index])):
                luma.extend([0] * gap(generator, mode))
                first = 1 if (index == 0 and beat == 0) else 0
                luma.append((1 << 34) | (first << 33) | (row_first << 32) | word)
        row_flags.extend([row_first] * 4)
    luma.extend([0] * 64)

    # Expected coefficients and bins in the stream order
    coef_words = []
    bin_words = []
    order = bnr_model.column_order()
    bins_seen = set()
    rounding = [0] * 6
    for number, (block, row_first) in enumerate(zip(blocks, row_flags)):
        coefficients = bnr_model.forward_dct(block)
        rounding = [total + count for total, count in zip(rounding, rounding_cases(block, wmat_rows))]
        for step, positions in enumerate(order):
            coef_word = 0
            bin_word = 0
            count = 0
            for lane, (k, l) in enumerate(positions):
                value = coefficients[k][l]
                bin_value = bnr_model.bin_of(value, wmat_rows[k][l])
                bins_seen.add(bin_value)
                coef_word |= (value & 0xFFF) << (12 * lane)
                bin_word |= bin_value << (6 * lane)
                if not (k == 0 and l == 0):
                    count |= 1 << lane
            mb_first = 1 if (number % 4 == 0 and step == 0) else 0
            mb_last = 1 if (number % 4 == 3 and step == 15) else 0
            bin_word |= (count << 24) | (mb_first << 28) | (mb_last << 29) | (row_first << 30)
            coef_words.append(coef_word)
            bin_words.append(bin_word)
    print(f"dct vectors: {len(bins_seen)} distinct bins, {len(luma)} stimulus cycles")
    print("dct vectors: ties and guard-above-half cases: row %d %d, column %d %d, weight %d %d" % tuple(rounding))

    os.makedirs(arguments.out, exist_ok=True)
    files = {
        "info.hex": [len(luma), len(blocks)],
        "luma.hex": luma,
        "wmat.hex": wmat,
        "coef.hex": coef_words,
        "bins.hex": bin_words,
    }
    for name, words in files.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("".join(f"{word:x}\n" for word in words))
        print(f"dct vectors: wrote {name}, {len(words)} words")


if __name__ == "__main__":
    main()
