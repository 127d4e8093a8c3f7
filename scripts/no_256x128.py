#!/usr/bin/env python3
# ------------------------------------------------------------------
# no_256x128.py  withdrawn macro absent from netlists and DEFs
# ------------------------------------------------------------------
"""Usage: no_256x128.py PATH...

Each PATH is a netlist (.v) or a DEF (.def), or a pattern of them. A
plain path must exist, and the patterns together must find at least one
file. Any use of the withdrawn fakeram_256x128 fails, and so does a file
that does not read as a whole netlist or DEF.
"""

import glob
import re
import sys

WITHDRAWN = "fakeram_256x128"
NAME = re.compile(r"\b" + WITHDRAWN + r"\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*[\w\\][^\s(]*\s+\S+\s*\(")
KEYWORD = re.compile(r"^\s*(module|assign|input|output|inout|wire|reg)\b")


def check_netlist(path, text, failures):
    text = COMMENT.sub("", text)
    if not re.search(r"^\s*module\b", text, re.M) or not re.search(r"\bendmodule\b", text.rstrip()[-20:]):
        failures.append(f"{path}: not a whole netlist (no module, or no endmodule at the end)")
        return 0
    cells = 0
    for line in text.splitlines():
        if NAME.search(line):
            failures.append(f"{path}: {line.strip()[:100]}")
        elif INSTANCE.match(line) and not KEYWORD.match(line):
            cells += 1
    return cells


def check_def(path, text, failures):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section or not re.search(r"^END DESIGN\b", text, re.M):
        failures.append(f"{path}: not a whole DEF (no COMPONENTS section, or no END DESIGN)")
        return 0
    declared = int(section.group(1))
    components = [DEF_COMPONENT.match(line) for line in section.group(2).split(";")]
    components = [found for found in components if found]
    if len(components) != declared:
        failures.append(f"{path}: {len(components)} components read, {declared} declared")
    for found in components:
        if found.group(2) == WITHDRAWN:
            failures.append(f"{path}: component {found.group(1)} is a {WITHDRAWN}")
    for number, line in enumerate(text.splitlines(), start=1):
        if NAME.search(line) and not DEF_COMPONENT.match(line):
            failures.append(f"{path}:{number}: {line.strip()[:100]}")
    return len(components)


def main(patterns):
    failures = []
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found and not glob.has_magic(pattern):
            failures.append(f"{pattern}: missing")
        paths += [path for path in found if path not in paths]
    if not paths:
        failures.append("no netlist or DEF found")

    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            failures.append(f"{path}: {error}")
            continue
        if path.endswith(".v"):
            count = check_netlist(path, text, failures)
            print(f"{path}: netlist, {count} instances")
        elif path.endswith(".def"):
            count = check_def(path, text, failures)
            print(f"{path}: DEF, {count} components")
        else:
            failures.append(f"{path}: neither .v nor .def")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"no_256x128: FAIL, {len(failures)} findings in {len(paths)} files")
        return 1
    print(f"no_256x128: PASS, no {WITHDRAWN} in {len(paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
