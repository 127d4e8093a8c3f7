#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_list.py  pins of a level with layer, edge and position
# ------------------------------------------------------------------
"""Usage: pin_list.py DEF CSV

Writes one row for each pin shape of the DEF's PINS section, with the
die edges that the shape touches and its centre and size in um. A
supply pin gives one row for each of its straps. The DEF is read up to
the end of its PINS section, and anything there that cannot be read
stops the script.
"""

import csv
import re
import sys

EDGES = ("west", "east", "south", "north")


def statements(handle):
    """Statements of the DEF up to END PINS, with the line they start on."""
    text = []
    start = None
    for number, line in enumerate(handle, start=1):
        if line.startswith("END PINS"):
            yield start, "END PINS"
            return
        if line.startswith("END ") and not text:
            yield number, line
            continue
        if start is None:
            start = number
        text.append(line)
        if line.rstrip().endswith(";"):
            yield start, " ".join(text)
            text = []
            start = None
    raise ValueError("no END PINS")


def point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise ValueError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2]), index + 4


def read_pin(words):
    """Name, direction, use and the placed shapes (layer, x1, y1, x2, y2) of one pin statement."""
    name = words[1]
    direction = use = ""
    shapes = []
    port = []
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise ValueError(f"pin {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("NET", "DIRECTION", "USE"):
            if key == "DIRECTION":
                direction = words[index]
            elif key == "USE":
                use = words[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = []
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(words, index)
            x2, y2, index = point(words, index)
            port.append((layer, x1, y1, x2, y2))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, index = point(words, index)
            orientation = words[index]
            index += 1
            # Every pin of both levels is placed north. Other orientations
            # would need the DEF's rotation rules, and they stop the script.
            if orientation != "N":
                raise ValueError(f"pin {name}: orientation {orientation} not read")
            shapes += [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in port]
            port = []
        else:
            raise ValueError(f"pin {name}: '+ {key}' not read")
    if port or not shapes:
        raise ValueError(f"pin {name}: shapes without a placement")
    return name, direction, use, shapes


def main(source, target):
    units = die = None
    declared = None
    pins = []
    with open(source) as handle:
        for number, text in statements(handle):
            words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if len(corners) != 2:
                    raise ValueError(f"{source}:{number}: the die is not a rectangle")
                (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in corners]
                die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
            elif declared is not None and words[:1] == ["-"]:
                try:
                    pins.append(read_pin(words))
                except (IndexError, ValueError) as error:
                    raise ValueError(f"{source}:{number}: {error}") from None
    if units is None or die is None or declared is None:
        raise ValueError(f"{source}: no UNITS, DIEAREA or PINS before END PINS")
    if len(pins) != declared:
        raise ValueError(f"{source}: {len(pins)} pins read, {declared} declared")

    rows = []
    sides = {}
    for name, direction, use, shapes in pins:
        for layer, x1, y1, x2, y2 in shapes:
            touched = [edge for edge, touches in zip(EDGES, (x1 <= die[0], x2 >= die[2], y1 <= die[1], y2 >= die[3]))
                       if touches]
            edge = "+".join(touched) or "inside"
            if use not in ("POWER", "GROUND"):
                sides[edge] = sides.get(edge, 0) + 1
            rows.append([name, direction, use, layer, edge,
                         f"{(x1 + x2) / 2 / units:.3f}", f"{(y1 + y2) / 2 / units:.3f}",
                         f"{(x2 - x1) / units:.3f}", f"{(y2 - y1) / units:.3f}"])

    with open(target, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "direction", "use", "layer", "edge", "x_um", "y_um", "width_um", "height_um"])
        writer.writerows(rows)
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items()))
    print(f"pin_list: {len(pins)} pins, {len(rows)} shapes from {source}; signal shapes by edge: {summary}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"pin_list: FAIL, {error}")
        sys.exit(1)
