#!/usr/bin/env python3
"""Line words and expected block contents for the stream unit benches, from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import bch, frame, staircase  # noqa: E402


def tile_words(block, overhead):
    """The 1024 bank words of a block (bit 16 r + c of tile (t, s) is grid bit (16 t + r, 16 s + c))."""
    grid = np.zeros((staircase.GRID, staircase.GRID), dtype=np.uint8)
    grid[:staircase.SIZE, 1:staircase.SIZE + 1] = block
    tiles = grid.reshape(32, 16, 32, 16).transpose(0, 2, 1, 3).reshape(1024, 256)
    # overhead word w, piece k: tile (31, 4 w + k), grid rows 510 and 511
    for word in range(8):
        for piece in range(4):
            bits = overhead[word][32 * piece:32 * piece + 32]
            tile = tiles[992 + 4 * word + piece]
            # word bit 127 - 32 k first, so it lands at macro bit 63, tile bit 255
            tile[224:256] = bits[::-1]
    return tiles


def to_hex(bits):
    """Hex of bit rows whose bit 0 is column 0 (least significant)."""
    weights = 1 << np.arange(bits.shape[1], dtype=object)
    return [format(int(np.dot(row.astype(object), weights)), "0%dx" % (bits.shape[1] // 4)) for row in bits]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--blocks", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=int, default=37, help="line bit offset")
    parser.add_argument("--lead", type=int, default=700, help="noise words before frame A of block 0")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    blocks = staircase.transmit(arguments.blocks, rng)
    overheads = [frame.overhead_words(rng, 2 * number) for number in range(arguments.blocks)]
    periods = [frame.period_bits(block, overhead) for block, overhead in zip(blocks, overheads)]
    line = frame.scramble(np.concatenate(periods))
    noise = rng.integers(0, 2, (arguments.lead, frame.WORD_BITS), dtype=np.uint8)
    flat = np.concatenate([noise.reshape(-1), rng.integers(0, 2, arguments.offset, dtype=np.uint8),
                           line.reshape(-1)])
    flat = np.concatenate([flat, np.zeros((-flat.size) % frame.WORD_BITS, dtype=np.uint8)])
    line = flat.reshape(-1, frame.WORD_BITS)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "line.hex"), "w") as handle:
        handle.write("\n".join(frame.to_hex(line)) + "\n")

    previous = np.zeros((staircase.SIZE, staircase.SIZE), dtype=np.uint8)
    tiles = []
    rows = []
    words = []
    for block, overhead, period in zip(blocks, overheads, periods):
        tiles.append(tile_words(block, overhead))
        row_words = np.concatenate([np.zeros_like(block), block], axis=1)
        rows.append(bch.syndromes_of(row_words))
        words.append(period)
        previous = block
    with open(os.path.join(arguments.out, "tiles.hex"), "w") as handle:
        handle.write("\n".join(line for block in tiles for line in to_hex(block)) + "\n")
    with open(os.path.join(arguments.out, "rows.hex"), "w") as handle:
        handle.write("\n".join("%08x" % int(value) for block in rows for value in block) + "\n")
    with open(os.path.join(arguments.out, "words.hex"), "w") as handle:
        handle.write("\n".join(line for period in words for line in frame.to_hex(period)) + "\n")
    with open(os.path.join(arguments.out, "lines.txt"), "w") as handle:
        handle.write("%d\n%d\n" % (line.shape[0], arguments.lead))


if __name__ == "__main__":
    main()
