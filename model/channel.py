# ------------------------------------------------------------------
# channel.py  bit error injection on encoded rows
# ------------------------------------------------------------------

import numpy as np


def inject(rows, ber, seed=0):
    """Copy of rows with every bit flipped independently at the given ratio."""
    rows = np.asarray(rows, dtype=np.uint8)
    generator = np.random.default_rng(seed)
    errors = (generator.random(rows.shape) < ber).astype(np.uint8)
    return rows ^ errors


def inject_at(rows, locations):
    """Copy of rows with the bits at (row, position, lane) flipped."""
    noisy = np.array(rows, dtype=np.uint8, copy=True)
    for row, position, lane in locations:
        noisy[row, position, lane] ^= 1
    return noisy


def error_count(rows, reference):
    """Bits that differ, one count per row."""
    difference = np.asarray(rows, dtype=np.uint8) ^ np.asarray(reference, dtype=np.uint8)
    return difference.reshape(len(difference), -1).sum(axis=1)
