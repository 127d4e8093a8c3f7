#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant_fault.py  bad copies of the own checks' inputs
# ------------------------------------------------------------------
"""Usage: plant_fault.py FAULT INPUT OUTPUT

Writes a copy of INPUT with one fault, for the check that must then
fail. It stops with an error when the input is missing or the fault
finds nothing to change, so that a fault is never silently absent.

  withdrawn  netlist: the first fakeram_256x64 becomes a fakeram_256x128
  slvt       netlist: every other LVT cell becomes its SLVT twin
  core       database: the core is cut to its southern half
  m6         abstract LEF: an M6 obstruction over the south half
  reset      top RTL: the output stage never sees the core reset
  period     SDC: the core clock period cut to a third
"""

import re
import subprocess
import sys

CORE_TCL = """
read_db {source}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set half  [odb::Rect]
$half init [$core xMin] [$core yMin] [$core xMax] [expr {{([$core yMin] + [$core yMax]) / 2}}]
$block setCoreArea $half
puts "Planted: core [[$block getCoreArea] dx] by [[$block getCoreArea] dy]"
write_db {target}
"""


def withdrawn(text):
    return re.subn(r"^(\s*)fakeram_256x64(\s)", r"\1fakeram_256x128\2", text, count=1, flags=re.M)


def slvt(text):
    count = 0

    def swap(found):
        nonlocal count
        count += 1
        if count % 2 or re.match(r"(FILLER|TAPCELL|DECAP)", found.group(2)):
            return found.group(0)
        return f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL{found.group(3)}"

    text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_L(\s)", swap, text, flags=re.M)
    return text, count // 2


def m6(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    end = re.search(r"^END\s+fec_iteration\s*$", text, re.M)
    if not size or not end:
        return text, 0
    width, height = float(size.group(1)), float(size.group(2))
    block = f"  OBS\n    LAYER M6 ;\n      RECT 0 0 {width} {height / 2:.3f} ;\n  END\n"
    return text[:end.start()] + block + text[end.start():], 1


def reset(text):
    found = re.search(r"^\s*output_stage\s+\w+\s*\(.*?^\s*\);", text, re.M | re.S)
    if not found:
        return text, 0
    block, changed = re.subn(r"(\.core_reset_n\s*\()[^)]*\)", r"\g<1>1'b1)", found.group(0))
    return text[:found.start()] + block + text[found.end():], changed


def period(text):
    def third(found):
        return f"{found.group(1)}{float(found.group(2)) / 3:.1f}{found.group(3)}"

    return re.subn(r"(create_clock\s+-name\s+core_clk\s+-period\s+)([\d.]+)(\s)", third, text)


def main(fault, source, target):
    if fault == "core":
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"],
                                input=CORE_TCL.format(source=source, target=target),
                                capture_output=True, text=True, timeout=1200)
        planted = re.search(r"^Planted: .*$", result.stdout, re.M)
        if result.returncode != 0 or not planted:
            print(f"plant_fault: core of {source} not changed: {result.stderr.strip()[-300:]}")
            return 1
        print(f"{planted.group(0)} dbu, from {source}, written to {target}")
        return 0

    faults = {"withdrawn": withdrawn, "slvt": slvt, "m6": m6, "reset": reset, "period": period}
    if fault not in faults:
        print(f"plant_fault: unknown fault {fault}")
        return 1
    with open(source) as handle:
        text, changes = faults[fault](handle.read())
    if not changes:
        print(f"plant_fault: fault {fault} found nothing to change in {source}")
        return 1
    with open(target, "w") as handle:
        handle.write(text)
    print(f"Planted: {fault}, {changes} changes in a copy of {source}, written to {target}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(1)
    sys.exit(main(*sys.argv[1:]))
