"""Staircase blocks, the tile grid and the two carried sequences."""

import numpy as np

from . import bch

SIZE = 510
INFORMATION_COLUMNS = 479
FILL_ROW = 509
FILL_COLUMNS = (475, 476, 477, 478)
GRID = 512
TILE = 16
STRIPS = GRID // TILE
INFORMATION_STRIPS = 30


def _sequence(strips):
    rows = []
    columns = []
    for t in range(STRIPS):
        for s in strips:
            for half in range(2):
                for tile_row in range(8 * half, 8 * half + 8):
                    grid_row = TILE * t + tile_row
                    if grid_row >= SIZE:
                        continue
                    for tile_column in range(TILE):
                        grid_column = TILE * s + tile_column
                        if grid_column == 0 or grid_column > SIZE:
                            continue
                        rows.append(grid_row)
                        columns.append(grid_column - 1)
    return np.array(rows, dtype=np.int64), np.array(columns, dtype=np.int64)


INFORMATION_ROWS, INFORMATION_COLUMNS_OF = _sequence(range(INFORMATION_STRIPS))
CHECK_ROWS, CHECK_COLUMNS_OF = _sequence(range(INFORMATION_STRIPS, STRIPS))
INFORMATION_LENGTH = INFORMATION_ROWS.size
CHECK_LENGTH = CHECK_ROWS.size
CARRIED_INFORMATION = INFORMATION_LENGTH - len(FILL_COLUMNS)


def is_fill(row, column):
    return row == FILL_ROW and column in FILL_COLUMNS


def set_words(previous, block):
    """The 510 codewords of the set of `block`, each 1020 bits."""
    return np.concatenate([previous.T, block], axis=1)


def set_syndromes(previous, block):
    return bch.syndromes_of(set_words(previous, block))


def encode(previous, information):
    """Block from its predecessor and its carried information bits."""
    block = np.zeros((SIZE, SIZE), dtype=np.uint8)
    block[INFORMATION_ROWS[:CARRIED_INFORMATION], INFORMATION_COLUMNS_OF[:CARRIED_INFORMATION]] = information
    words = bch.encode(np.concatenate([previous.T, block[:, :INFORMATION_COLUMNS]], axis=1))
    block[:, INFORMATION_COLUMNS:] = words[:, SIZE + INFORMATION_COLUMNS:]
    return block


def information_sequence(block):
    return block[INFORMATION_ROWS, INFORMATION_COLUMNS_OF]


def check_sequence(block):
    return block[CHECK_ROWS, CHECK_COLUMNS_OF]


def assemble(information, check):
    """Block from the two sequences as the receiver collects them (fill included)."""
    block = np.zeros((SIZE, SIZE), dtype=np.uint8)
    block[INFORMATION_ROWS, INFORMATION_COLUMNS_OF] = information
    block[CHECK_ROWS, CHECK_COLUMNS_OF] = check
    return block


def transmit(count, rng, previous=None):
    """`count` encoded blocks of random information, from an all-zero predecessor."""
    previous = np.zeros((SIZE, SIZE), dtype=np.uint8) if previous is None else previous
    blocks = []
    for _ in range(count):
        previous = encode(previous, rng.integers(0, 2, CARRIED_INFORMATION, dtype=np.uint8))
        blocks.append(previous)
    return blocks
