# ------------------------------------------------------------------
# test_performance.py  residual errors per iteration at 4e-3
# ------------------------------------------------------------------

import numpy as np

from fec_model import Iteration, encode_rows, inject

ROWS = 300
START = 8
SETTLED = 40
LATENCY = 40
BER = 4e-3


def test_four_iterations_at_four_per_mille(capsys):
    clean = encode_rows(ROWS, seed=61)
    noisy = inject(clean, BER, seed=62)
    iterations = [Iteration(detail=False) for _ in range(4)]
    errors = np.zeros((4, ROWS), dtype=int)
    for index in range(ROWS):
        data, valid, row_break, label = noisy[index], True, False, index
        for number, iteration in enumerate(iterations):
            departing, _ = iteration.push_row(data, valid, row_break, index=label)
            data, valid, row_break, label = departing.data, departing.valid, departing.row_break, departing.index
            if label is not None:
                errors[number, label] = int((data ^ clean[label]).sum())

    last = ROWS - LATENCY
    received = int((noisy[START:last] ^ clean[START:last]).sum())
    received_settled = int((noisy[SETTLED:last] ^ clean[SETTLED:last]).sum())
    after_start = errors[:, START:last].sum(axis=1)
    settled = errors[:, SETTLED:last].sum(axis=1)
    with capsys.disabled():
        print()
        print(f"rows {START}..{last - 1}: input {received} errors, after iterations 1-4 {after_start.tolist()}")
        print(f"rows {SETTLED}..{last - 1}: input {received_settled} errors, after iterations 1-4 {settled.tolist()}")

    assert received > 120 * (last - START)
    assert all(after_start[number + 1] < after_start[number] for number in range(3))
    assert settled[3] <= 10
