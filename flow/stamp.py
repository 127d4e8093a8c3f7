#!/usr/bin/env python3
# ------------------------------------------------------------------
# stamp.py  stage input hash, rewritten only when it changes
# ------------------------------------------------------------------
"""Usage: stamp.py STAMP ITEM...

An ITEM is a file, FILE:SECTION for one ruled section of a settings
file, or NAME=VALUE for a make variable. The stamp keeps its date while
the hash holds, so make restarts only stages whose inputs changed.
"""

import hashlib
import os
import re
import sys

RULE = re.compile(r"^#\s*={10,}\s*$")


def section(path, title):
    lines = open(path).read().splitlines()
    found = []
    inside = False
    for index, line in enumerate(lines):
        opens = (RULE.match(line) and index + 2 < len(lines)
                 and RULE.match(lines[index + 2]))
        if opens:
            inside = lines[index + 1].lstrip("# ").strip() == title
            continue
        if inside:
            found.append(line)
    if not found:
        sys.exit(f"stamp.py: no section '{title}' in {path}")
    return "\n".join(found)


def digest(item):
    if os.path.isfile(item):
        return hashlib.sha256(open(item, "rb").read()).hexdigest() + " " + item
    path, _, title = item.rpartition(":")
    if path and os.path.isfile(path):
        return hashlib.sha256(section(path, title).encode()).hexdigest() + " " + item
    if "=" in item:
        return item
    sys.exit(f"stamp.py: no such input: {item}")


def main():
    stamp = sys.argv[1]
    lines = [digest(item) for item in sys.argv[2:]]
    text = hashlib.sha256("\n".join(lines).encode()).hexdigest() + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else ""
    if text != old:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"stamp.py: inputs of {stamp} changed")


if __name__ == "__main__":
    main()
