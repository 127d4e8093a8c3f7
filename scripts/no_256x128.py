#!/usr/bin/env python3
# ------------------------------------------------------------------
# no_256x128.py  withdrawn macro absent from netlists, layouts and views
# ------------------------------------------------------------------
"""Usage: no_256x128.py PATH...

Each PATH is a file, a folder (every file below it) or a pattern of
files. A plain path must exist, and the paths together must find at
least one file. Netlists (.v), DEFs and databases (.odb) are read as a
whole, every instance counted. Hand-off files (GDS, LEF, Liberty, SPEF,
SDC, the pin list and the manifest) are searched for the name. Any use
of the withdrawn fakeram_256x128 fails, and so does a file that does
not read as a whole file of its kind, or of no kind known here.
"""

import glob
import os
import re
import subprocess
import sys
import tempfile

WITHDRAWN = "fakeram_256x128"
NAME = re.compile(r"\b" + WITHDRAWN + r"\b")
GDS_NAME = re.compile(WITHDRAWN.encode() + rb"(?![A-Za-z0-9_])")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*[\w\\][^\s(]*\s+\S+\s*\(")
KEYWORD = re.compile(r"^\s*(module|assign|input|output|inout|wire|reg)\b")

# Each database is read into a database of its own, without the kit's
# views, and destroyed before the next, so that one session reads the
# stages of both levels
ODB_TCL = """
foreach path $::env(ODB_PATHS) {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "Unreadable: $path"
    continue
  }
  set block [[$db getChip] getBlock]
  set count 0
  foreach inst [$block getInsts] {
    incr count
    if {[[$inst getMaster] getName] eq $::env(WITHDRAWN)} {
      puts "Withdrawn: $path instance [$inst getName]"
    }
  }
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getName] eq $::env(WITHDRAWN)} {
        puts "Withdrawn: $path master in library [$lib getName]"
      }
    }
  }
  puts "Database: $path $count"
  odb::dbDatabase_destroy $db
}
"""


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


def check_databases(paths, failures):
    """Instance counts of the databases, read in one OpenROAD session."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(ODB_TCL)
        script = handle.name
    environment = dict(os.environ, ODB_PATHS=" ".join(paths), WITHDRAWN=WITHDRAWN)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], env=environment,
                                capture_output=True, text=True, timeout=3600)
        output, status = result.stdout, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, status = "", str(error)
    finally:
        os.unlink(script)
    counts = {}
    for line in output.splitlines():
        if line.startswith("Database: "):
            path, count = line[len("Database: "):].rsplit(" ", 1)
            counts[path] = int(count)
        elif line.startswith("Withdrawn: "):
            failures.append(line[len("Withdrawn: "):])
        elif line.startswith("Unreadable: "):
            failures.append(f"{line[len('Unreadable: '):]}: not a readable database")
    if status != 0:
        failures.append(f"openroad stopped with status {status} while reading the databases")
    for path in paths:
        if path not in counts:
            failures.append(f"{path}: database not read")
    return counts


def check_gds(path, data, failures):
    # A stream opens with its HEADER record and ends with ENDLIB, which
    # a writer may follow with zeros up to a whole block
    ending = data.rstrip(b"\0")[-3:]
    if not data.startswith(b"\x00\x06\x00\x02") or ending != b"\x00\x04\x04":
        failures.append(f"{path}: not a whole GDS stream (no HEADER at the start, or no ENDLIB at the end)")
    found = len(GDS_NAME.findall(data))
    if found:
        failures.append(f"{path}: {found} cell names or references {WITHDRAWN}")


def whole_text(path, text):
    """Empty when the text reads as a whole file of its kind, or else the reason."""
    kind = os.path.splitext(path)[1]
    if kind == ".lef" and not re.search(r"^END LIBRARY\s*$", text, re.M):
        return "not a whole LEF (no END LIBRARY)"
    if kind == ".lib" and (not re.match(r"\s*(/\*.*?\*/\s*)*library\s*\(", text, re.S)
                           or text.count("{") != text.count("}")):
        return "not a whole Liberty file (no library group, or unbalanced braces)"
    if kind == ".spef" and (not text.startswith("*SPEF") or text.rstrip().rsplit("\n", 1)[-1].strip() != "*END"):
        return "not a whole SPEF (no *SPEF header, or no *END at the end)"
    if kind == ".csv" and not text.startswith("pin,"):
        return "not a pin list (no header row)"
    return ""


def main(patterns):
    failures = []
    paths = []
    for pattern in patterns:
        if os.path.isdir(pattern):
            found = sorted(os.path.join(folder, name) for folder, _, names in os.walk(pattern) for name in names)
            if not found:
                failures.append(f"{pattern}: empty folder")
        else:
            found = sorted(glob.glob(pattern))
            if not found and not glob.has_magic(pattern):
                failures.append(f"{pattern}: missing")
        paths += [path for path in found if path not in paths]
    if not paths:
        failures.append("no file found")

    databases = [path for path in paths if path.endswith(".odb")]
    if databases:
        counts = check_databases(databases, failures)
        for path in databases:
            if path in counts:
                print(f"{path}: database, {counts[path]} instances")

    for path in paths:
        kind = os.path.splitext(path)[1]
        if kind == ".odb":
            continue
        try:
            with open(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            failures.append(f"{path}: {error}")
            continue
        if kind == ".gds":
            check_gds(path, data, failures)
            print(f"{path}: GDS, {len(data)} bytes searched")
            continue
        text = data.decode(errors="replace")
        if kind == ".v":
            count = check_netlist(path, text, failures)
            print(f"{path}: netlist, {count} instances")
        elif kind == ".def":
            count = check_def(path, text, failures)
            print(f"{path}: DEF, {count} components")
        elif kind in (".lef", ".lib", ".spef", ".sdc", ".csv", ".txt"):
            reason = whole_text(path, text)
            if reason:
                failures.append(f"{path}: {reason}")
            for number, line in enumerate(text.splitlines(), start=1):
                if NAME.search(line):
                    failures.append(f"{path}:{number}: {line.strip()[:100]}")
            print(f"{path}: {kind[1:].upper()} text, {text.count(chr(10))} lines searched")
        else:
            failures.append(f"{path}: no known kind of file")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"no_256x128: FAIL, {len(failures)} findings in {len(paths)} files")
        return 1
    print(f"no_256x128: PASS, no {WITHDRAWN} in {len(paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
