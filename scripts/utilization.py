#!/usr/bin/env python3
# ------------------------------------------------------------------
# utilization.py  cell and macro utilization of each level's core
# ------------------------------------------------------------------
"""Usage: utilization.py [--latest] [--limit PCT] LEVEL_FOLDER | FILE.odb ...

A level folder is judged on its final database (6_final.odb), and fails
if it is missing. With --latest it is judged on the latest database
found there instead, which is then named as such. Standard cells and
taps count as cells, SRAMs and hardened blocks as macros, and fill and
decap cells not at all. The utilization (cells and macros over the
core) is reported. The bound applies to the cells over the part of the
core that macros leave free, because the top's partitions take most of
its core by design.
"""

import argparse
import os
import re
import subprocess
import sys

STAGE = re.compile(r"^\d_[A-Za-z0-9_]+\.odb$")

AREAS_TCL = """
read_db {path}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[regexp {{^(FILLER|DECAP)}} [$master getName]]}} {{
    continue
  }}
  set area [expr {{double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}}]
  if {{[$master isBlock]}} {{
    set macros [expr {{$macros + $area}}]
  }} else {{
    set cells [expr {{$cells + $area}}]
  }}
}}
set core [$block getCoreArea]
puts "AREAS $cells $macros [expr {{double([$core dx]) * [$core dy] / $dbu / $dbu}}]"
"""


def areas(path):
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"],
                            input=AREAS_TCL.format(path=path), capture_output=True, text=True, timeout=1200)
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "AREAS":
            return [float(field) for field in fields[1:]]
    raise ValueError(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")


def pick(folder, latest):
    if not latest:
        path = os.path.join(folder, "6_final.odb")
        return path if os.path.exists(path) else None
    stages = sorted(name for name in os.listdir(folder) if STAGE.match(name)) if os.path.isdir(folder) else []
    return os.path.join(folder, stages[-1]) if stages else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+")
    parser.add_argument("--latest", action="store_true")
    parser.add_argument("--limit", type=float, default=70.0)
    options = parser.parse_args()

    failures = 0
    for given in options.paths:
        path = pick(given, options.latest) if os.path.isdir(given) else given
        if path is None or not os.path.exists(path):
            print(f"FAIL: {given}: no {'database' if options.latest else 'final database'} found")
            failures += 1
            continue
        try:
            cells, macros, core = areas(path)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            print(f"FAIL: {path}: {error}")
            failures += 1
            continue
        if core <= 0 or cells <= 0:
            print(f"FAIL: {path}: core of {core:.0f} um2 with {cells:.0f} um2 of cells")
            failures += 1
            continue
        used = 100.0 * (cells + macros) / core
        density = 100.0 * cells / (core - macros) if core > macros else float("inf")
        note = " (latest stage, not the final one)" if options.latest and "6_final" not in path else ""
        print(f"{path}{note}: core {core:.0f} um2, cells {cells:.0f} um2, macros {macros:.0f} um2, "
              f"utilization {used:.1f}%, cells over the core left by macros {density:.1f}%")
        if density > options.limit:
            print(f"FAIL: {path}: cells take {density:.1f}% of the core left by macros, above {options.limit:.0f}%")
            failures += 1

    if failures:
        print(f"utilization: FAIL, {failures} of {len(options.paths)} levels")
        return 1
    if options.latest:
        print(f"utilization: trial on the latest stages, not a pass: cells at most {options.limit:.0f}% at every level")
        return 0
    print(f"utilization: PASS, cells at most {options.limit:.0f}% of the core left by macros at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
