# ------------------------------------------------------------------
# fec_model.py  Spurrite-FEC reference model entry point
# ------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bch import (  # noqa: E402
    BEATS,
    DATA_BEATS,
    INTERLEAVE,
    LANES,
    POSITIONS,
    CodewordResult,
    Encoder,
    Interleave,
    beats_to_row,
    decode_codewords,
    decode_syndromes,
    encode_rows,
    evaluate_at_roots,
    new_row,
    row_to_beats,
    sibm,
    stream_codewords,
    syndromes,
    upper_degree,
)
from channel import error_count, inject, inject_at  # noqa: E402
from decoder import (  # noqa: E402
    CORE_RESET,
    RX_RESET,
    Beat,
    Decoder,
    OutputRow,
    config_read,
    config_write,
    read_response,
    response_fields,
    row_beats,
)
from iteration import Iteration, Row, RowReport  # noqa: E402


def write_hex(path, values, width=128):
    """One value per line in hexadecimal, as $readmemh reads it."""
    digits = (width + 3) // 4
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{int(value):0{digits}x}\n")


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip() and not line.startswith("//")]
