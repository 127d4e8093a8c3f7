#!/usr/bin/env python3
# ------------------------------------------------------------------
# m6_free.py  free M6 tracks over the partition's abstract
# ------------------------------------------------------------------
"""Usage: m6_free.py [--tech TECH_LEF] [--macro NAME] LEF

Counts the horizontal M6 tracks that cross the macro from edge to edge
without meeting an M6 pin or obstruction, with the wire width and
spacing of the technology LEF. Free tracks count where they form bands
of at least --band um (the plan's bands are about 8 um tall), and the
check fails unless those hold at least a third of all tracks. Tracks
start half a pitch from the macro's south edge unless the technology
LEF gives an offset.
"""

import argparse
import os
import re
import sys

LAYER = "M6"
DEFAULT_TECH = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/asap7/lef/asap7_tech_1x_201209.lef")
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def layer_rules(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^LAYER\s+" + LAYER + r"\s*$(.*?)^END\s+" + LAYER + r"\b", text, re.S | re.M)
    if not found:
        raise ValueError(f"{path}: no layer {LAYER}")
    body = found.group(1)
    rules = {}
    for key in ("PITCH", "WIDTH", "SPACING", "OFFSET"):
        value = re.search(r"^\s*" + key + r"\s+(" + NUMBER + r")", body, re.M)
        if value:
            rules[key] = float(value.group(1))
    direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
    if direction is None or direction.group(1) != "HORIZONTAL":
        raise ValueError(f"{path}: {LAYER} is not horizontal")
    for key in ("PITCH", "WIDTH", "SPACING"):
        if key not in rules:
            raise ValueError(f"{path}: {LAYER} has no {key}")
    return rules


def macro_shapes(path, macro):
    """Size of the macro and the y ranges of its shapes on the layer, from the south edge."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    origin = 0.0
    shapes = []
    inside = False
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = macro is None or words[1] == macro
            macro = words[1] if inside else macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = float(words[2])
        elif words[0] == "VIA":
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "END" and len(words) == 1:
            layer = None
        elif words[0] in ("RECT", "POLYGON") and layer == LAYER:
            values = [float(value) for value in re.findall(NUMBER, line.replace("MASK", " "))]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) < 4 or len(values) % 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            ys = values[1::2]
            shapes.append((min(ys), max(ys)))
        elif layer == LAYER and words[0] not in ("PORT", "CLASS", "DESIGNRULEWIDTH", "SPACING", "WIDTH"):
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if size is None:
        raise ValueError(f"{path}: no macro {macro or ''} with a SIZE")
    return macro, size, [(bottom + origin, top + origin) for bottom, top in shapes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--tech", default=DEFAULT_TECH)
    parser.add_argument("--macro", default="fec_iteration")
    parser.add_argument("--band", type=float, default=7.5)
    options = parser.parse_args()

    try:
        rules = layer_rules(options.tech)
        macro, (width, height), shapes = macro_shapes(options.lef, options.macro)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("m6_free: FAIL, the abstract could not be read")
        return 1

    pitch = rules["PITCH"]
    reach = rules["WIDTH"] / 2 + rules["SPACING"]
    y = rules.get("OFFSET", pitch / 2)
    tracks = []
    while y + rules["WIDTH"] / 2 <= height + 1e-9:
        if y - rules["WIDTH"] / 2 >= -1e-9:
            blocked = any(bottom < y + reach - 1e-9 and top > y - reach + 1e-9 for bottom, top in shapes)
            tracks.append((y, not blocked))
        y += pitch

    # Runs of free tracks, which are the bands
    bands = []
    for y, free in tracks:
        if free and bands and abs(y - bands[-1][1] - pitch) < 1e-6:
            bands[-1][1] = y
        elif free:
            bands.append([y, y])
    bands = [(bottom, top) for bottom, top in bands if top - bottom + pitch >= options.band - 1e-6]
    free = sum(1 for _, is_free in tracks if is_free)
    banded = sum(round((top - bottom) / pitch) + 1 for bottom, top in bands)
    print(f"{options.lef}: {macro} {width:.3f} x {height:.3f} um, {len(shapes)} {LAYER} shapes, "
          f"pitch {pitch} um, {len(tracks)} tracks, {free} free")
    for bottom, top in bands:
        print(f"Band: {bottom:.3f} to {top:.3f} um, {round((top - bottom) / pitch) + 1} tracks")

    share = banded / len(tracks) if tracks else 0.0
    summary = (f"{banded} of {len(tracks)} {LAYER} tracks free ({100 * share:.1f}%) "
               f"in {len(bands)} bands of {options.band} um or more")
    if not tracks or 3 * banded < len(tracks):
        print(f"FAIL: {summary}, fewer than a third")
        print("m6_free: FAIL")
        return 1
    print(f"m6_free: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
