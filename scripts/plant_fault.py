#!/usr/bin/env python3
# ------------------------------------------------------------------
# plant_fault.py  bad copies of the own checks' inputs
# ------------------------------------------------------------------
"""Usage: plant_fault.py FAULT INPUT OUTPUT

Writes a copy of INPUT with one fault, for the check that must then
fail. It stops with an error when the input is missing or the fault
finds nothing to change, so that a fault is never silently absent.

  withdrawn  netlist, DEF or database: the first fakeram_256x64 becomes
             a fakeram_256x128; GDS: the fakeram_256x64 references, and
             the cell where the stream holds one, take the new name
  slvt       netlist: every other LVT cell becomes its SLVT twin
  core       database: the core is cut to its southern half
  m6         abstract LEF: an M6 obstruction over the south half
  reset      top RTL: the output stage never sees the core reset
  period     SDC: the core clock period cut to a third
  band       routed DEF: an M6 wire of the first net across the first
             framer band's blockage
"""

import os
import re
import subprocess
import sys
import tempfile

CORE_TCL = """
read_db {source}
set block [ord::get_db_block]
set core  [$block getCoreArea]
set half  [odb::Rect]
$half init [$core xMin] [$core yMin] [$core xMax] [expr {{([$core yMin] + [$core yMax]) / 2}}]
$block setCoreArea $half
puts "Planted: core [[$block getCoreArea] dx] by [[$block getCoreArea] dy] dbu"
write_db {target}
"""

# The database is read without the timing engine, whose callbacks have
# no Liberty cell for the new master and stop the swap
WITHDRAWN_TCL = """
set db [odb::dbDatabase_create]
odb::read_db $db {source}
set block [[$db getChip] getBlock]
set target ""
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] eq "fakeram_256x64"}} {{
    set target $inst
    break
  }}
}}
if {{$target eq ""}} {{
  error "no fakeram_256x64 instance"
}}
set source [$target getMaster]
set master [odb::dbMaster_create [$source getLib] fakeram_256x128]
$master setType [$source getType]
$master setWidth [$source getWidth]
$master setHeight [$source getHeight]
foreach mterm [$source getMTerms] {{
  odb::dbMTerm_create $master [$mterm getName] [$mterm getIoType] [$mterm getSigType]
}}
$master setFrozen
if {{![$target swapMaster $master]}} {{
  error "swap to the new master refused"
}}
puts "Planted: [$target getName] is a [[$target getMaster] getName]"
odb::write_db $db {target}
"""

# GDS records of the cell's name, as its definition (STRNAME) and as a
# reference (SNAME). The new name is padded to an even length. The
# kit has no SRAM layout, so a final stream holds only the references.
GDS_NAMES = {
    b"\x00\x12\x06\x06fakeram_256x64": b"\x00\x14\x06\x06fakeram_256x128\x00",
    b"\x00\x12\x12\x06fakeram_256x64": b"\x00\x14\x12\x06fakeram_256x128\x00",
}


def withdrawn(text):
    return re.subn(r"^(\s*)fakeram_256x64(\s)", r"\1fakeram_256x128\2", text, count=1, flags=re.M)


def withdrawn_def(text):
    return re.subn(r"^(\s*-\s+\S+\s+)fakeram_256x64(\s)", r"\1fakeram_256x128\2", text, count=1, flags=re.M)


def run_openroad(script, source, target):
    # From a file, unlike from its input, openroad stops at the first error
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name], capture_output=True,
                                text=True, timeout=1200)
    finally:
        os.unlink(handle.name)
    planted = re.search(r"^Planted: .*$", result.stdout, re.M)
    if result.returncode != 0 or not planted:
        print(f"plant_fault: {source} not changed: {(result.stdout + result.stderr).strip()[-300:]}")
        return 1
    print(f"{planted.group(0)}, from {source}, written to {target}")
    return 0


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


def band(text):
    nets = text.find("\nNETS ")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    blockage = re.search(r"^\s*- LAYER M6 .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    tracks = re.search(r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER M6 ", text, re.M)
    routed = text.find("+ ROUTED ", nets) if nets >= 0 else -1
    if not units or not blockage or not tracks or routed < 0:
        return text, 0
    left, bottom, right, top = (int(value) for value in blockage.groups())
    start, step = int(tracks.group(1)), int(tracks.group(2))
    y = start + ((bottom + top) // 2 - start) // step * step
    middle = (left + right) // 2
    reach = 5 * int(units.group(1))
    wire = f"+ ROUTED M6 ( {middle - reach} {y} ) ( {middle + reach} * )\n      NEW "
    return text[:routed] + wire + text[routed + len("+ ROUTED "):], 1


def main(fault, source, target):
    if fault == "core":
        return run_openroad(CORE_TCL.format(source=source, target=target), source, target)
    if fault == "withdrawn" and source.endswith(".odb"):
        return run_openroad(WITHDRAWN_TCL.format(source=source, target=target), source, target)
    if fault == "withdrawn" and source.endswith(".gds"):
        with open(source, "rb") as handle:
            data = handle.read()
        changes = 0
        for old, new in GDS_NAMES.items():
            changes += data.count(old)
            data = data.replace(old, new)
        if not changes:
            print(f"plant_fault: fault {fault} found no fakeram_256x64 cell in {source}")
            return 1
        with open(target, "wb") as handle:
            handle.write(data)
        print(f"Planted: {fault}, {changes} names in a copy of {source}, written to {target}")
        return 0

    faults = {"withdrawn": withdrawn_def if source.endswith(".def") else withdrawn,
              "slvt": slvt, "m6": m6, "reset": reset, "period": period, "band": band}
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
