#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py  SLVT share of a level's standard cells
# ------------------------------------------------------------------
"""Usage: slvt_share.py [--latest] [--limit PCT] LEVEL_FOLDER | FILE ...

A level folder is judged on its final netlist (6_final.v) or database
(6_final.odb), and fails if neither exists. With --latest it is judged
on the latest stage found there instead, which is then named as such.
Fill, tap and decap cells are left out of both counts.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

STAGE = re.compile(r"^(\d_[A-Za-z0-9_]+)\.(v|odb)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

MASTERS_TCL = """
read_db {path}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  dict incr counts [[$inst getMaster] getName]
}}
dict for {{master count}} $counts {{
  puts "MASTER $master $count"
}}
puts "MASTERS DONE"
"""


def netlist_masters(path, top):
    """Leaf cells of a flat or hierarchical netlist, counted through the hierarchy."""
    modules = {}
    current = None
    last = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            last = line.strip() or last
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(found.group(1), collections.Counter())
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current is not None and found and found.group(1) not in KEYWORDS:
                current[found.group(1)] += 1
    if current is not None or last != "endmodule":
        raise ValueError(f"{path} is not a whole netlist (it does not end with endmodule)")
    if top not in modules:
        used = {master for cells in modules.values() for master in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ValueError(f"no single top module in {path}: {roots[:5]}")
        top = roots[0]

    def flatten(name, depth=0):
        if depth > 50:
            raise ValueError(f"hierarchy under {name} does not end")
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaves in flatten(master, depth + 1).items():
                    total[leaf] += count * leaves
            else:
                total[master] += count
        return total

    return flatten(top)


def database_masters(path):
    script = MASTERS_TCL.format(path=path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=script,
                            capture_output=True, text=True, timeout=1200)
    masters = collections.Counter()
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "MASTER":
            masters[fields[1]] = int(fields[2])
    if result.returncode != 0 or "MASTERS DONE" not in result.stdout:
        raise ValueError(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
    return masters


def pick(folder, latest):
    if not latest:
        for name in ("6_final.v", "6_final.odb"):
            if os.path.exists(os.path.join(folder, name)):
                return os.path.join(folder, name)
        return None
    stages = []
    for name in os.listdir(folder) if os.path.isdir(folder) else []:
        found = STAGE.match(name)
        if found:
            stages.append((found.group(1), found.group(2) == "v", name))
    return os.path.join(folder, max(stages)[2]) if stages else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--latest", action="store_true")
    parser.add_argument("--limit", type=float, default=25.0)
    options = parser.parse_args()

    failures = 0
    for given in options.paths:
        path = pick(given, options.latest) if os.path.isdir(given) else given
        if path is None or not os.path.exists(path):
            print(f"FAIL: {given}: no {'stage' if options.latest else 'final netlist or database'} found")
            failures += 1
            continue
        top = os.path.basename(os.path.normpath(os.path.dirname(path)))
        try:
            masters = netlist_masters(path, top) if path.endswith(".v") else database_masters(path)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"FAIL: {path}: {error}")
            failures += 1
            continue
        flavors = collections.Counter()
        for master, count in masters.items():
            found = CELL.match(master)
            if found and not PHYSICAL.match(master):
                flavors[found.group(2)] += count
        cells = sum(flavors.values())
        if cells == 0:
            print(f"FAIL: {path}: no standard cell found")
            failures += 1
            continue
        share = 100.0 * flavors["SL"] / cells
        note = " (latest stage, not the final one)" if options.latest and "6_final" not in path else ""
        print(f"{path}{note}: {cells} cells, LVT {flavors['L']}, SLVT {flavors['SL']}, "
              f"RVT {flavors['R']}, SLVT share {share:.1f}%")
        if share > options.limit:
            print(f"FAIL: {path}: SLVT share {share:.1f}% is above {options.limit:.0f}%")
            failures += 1

    if failures:
        print(f"slvt_share: FAIL, {failures} of {len(options.paths)} levels")
        return 1
    if options.latest:
        print(f"slvt_share: trial on the latest stages, not a pass: every level at most {options.limit:.0f}% SLVT")
        return 0
    print(f"slvt_share: PASS, every level at most {options.limit:.0f}% SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
