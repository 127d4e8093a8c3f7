#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_readback.py  hand-off views read back by their tools
# ------------------------------------------------------------------
"""Usage: handoff_readback.py --folder FOLDER --top-vars VARS --block-vars VARS [--out FOLDER]

Reads every view of the hand-off folder back once. OpenROAD loads the
top's netlist and SPEF with the partition's LEF and Liberty, one
session for each corner, and reports the worst slack. A second session
reads the partition's netlist and SPEF. KLayout opens each GDS, and
m6_free.py reads the M6 bands of the LEF. The results go to
readback.json in the output folder, for the manifest, and any failed
or missing read-back fails the script. Run it with a Python that has
the klayout module.
"""

import argparse
import json
import os
import re
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
PARTITIONS = 4
FILL = ("FILLER", "DECAP")
TIMEOUT = 1800


def run(command, log, environment=None):
    """Exit status and output lines of a command, with its log kept."""
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    with open(log, errors="replace") as handle:
        return status, handle.read().splitlines()


def readback_lines(status, lines, wanted, log):
    """The Readback lines by their first word, or the reason the session failed."""
    errors = [line for line in lines if line.startswith(("[ERROR", "Error"))]
    found = {}
    for line in lines:
        if line.startswith("Readback: "):
            found.setdefault(line.split()[1], []).append(line[len("Readback: "):])
        elif line.startswith("Found "):
            found.setdefault("Found", []).append(line)
    missing = [word for word in wanted if word not in found]
    if status != 0 or errors or missing:
        reason = errors[0] if errors else f"status {status}, no Readback line for {', '.join(missing) or '-'}"
        return None, f"{reason} ({log})"
    return found, ""


def openroad_session(environment, log, wanted):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "3", "-exit",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")]
    status, lines = run(command, log, dict(os.environ, **environment))
    return readback_lines(status, lines, wanted, log)


def mean_delay(path):
    """Mean of the cell_rise and cell_fall tables of a Liberty file, or None."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return None
    values = []
    for table in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        found = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
        if found:
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", found.group(1))]
    return sum(values) / len(values) if values else None


def annotation(found):
    return ", ".join(line.rstrip(".").replace("Found ", "") for line in found["Found"])


def read_top(options, folder, results):
    """Top netlist, SPEF and SDC with the partition's LEF and Liberty, one corner a session."""
    lef = os.path.join(folder, "fec_iteration", "fec_iteration.lef")
    netlist = os.path.join(folder, "fec_decoder", "fec_decoder.v")
    spef = os.path.join(folder, "fec_decoder", "fec_decoder.spef")
    sdc = os.path.join(folder, "fec_decoder", "fec_decoder.func.sdc")
    macro = {}
    for corner in CORNERS:
        lib = os.path.join(folder, "fec_iteration", f"fec_iteration_{corner}.lib")
        log = os.path.join(options.out, f"top_{corner}.log")
        environment = dict(VARS_TCL=options.top_vars, READBACK_CORNER=corner, NETLIST=netlist,
                           DESIGN="fec_decoder", SPEF=spef, BLOCK_LEF=lef, BLOCK_LIB=lib, SDC=sdc)
        found, reason = openroad_session(environment, log, ("LEF", "Liberty", "linked", "partitions", "Found", "WNS"))
        if found is None:
            for path in (lib, netlist, spef, lef):
                results.append(record(path, "openroad", f"{corner} session failed: {reason}"))
            continue
        partitions = int(found["partitions"][0].split()[1])
        cell = found["Liberty"][0].split()[2].rstrip(",")
        problem = ""
        if cell != f"fec_iteration_{corner}/fec_iteration":
            problem = f"Liberty cell {cell}, expected fec_iteration_{corner}/fec_iteration"
        elif partitions != PARTITIONS:
            problem = f"{partitions} fec_iteration instances linked, expected {PARTITIONS}"
        wns = found["WNS"][0]
        results.append(record(lib, "openroad", problem, f"{found['Liberty'][0]}, {wns}"))
        macro[corner] = (found["LEF"][0], problem)
        if corner == "SS":
            results.append(record(netlist, "openroad", problem,
                                  f"{found['linked'][0]}, {partitions} partitions bound to the LEF and Liberty"))
            results.append(record(spef, "openroad read_spef", problem, annotation(found)))
            results.append(record(sdc, "openroad read_sdc", problem, wns))
    # A view written with several corners loaded took the slow delays at
    # every corner, so the corners must keep their order
    means = {corner: mean_delay(os.path.join(folder, "fec_iteration", f"fec_iteration_{corner}.lib"))
             for corner in CORNERS}
    order = ", ".join(f"{corner} {means[corner]:.1f} ps" if means[corner] else f"{corner} none" for corner in CORNERS)
    ordered = all(means.values()) and means["SS"] > means["TT"] > means["FF"]
    results.append(record(os.path.join(folder, "fec_iteration", "fec_iteration_*.lib"), "delay tables",
                          "" if ordered else f"mean cell delay not slowest at SS and fastest at FF: {order}",
                          f"mean cell delay {order}"))

    if macro:
        texts = sorted({text for text, _ in macro.values()})
        problems = [problem for _, problem in macro.values() if problem]
        if len(texts) != 1:
            problems.append("the macro read differently between sessions")
        results.append(record(lef, "openroad", "; ".join(problems),
                              f"{texts[0]}, read in the {' '.join(macro)} sessions"))


def read_partition(options, folder, results):
    netlist = os.path.join(folder, "fec_iteration", "fec_iteration.v")
    spef = os.path.join(folder, "fec_iteration", "fec_iteration.spef")
    log = os.path.join(options.out, "partition_SS.log")
    environment = dict(VARS_TCL=options.block_vars, READBACK_CORNER="SS", NETLIST=netlist,
                       DESIGN="fec_iteration", SPEF=spef)
    found, reason = openroad_session(environment, log, ("linked", "Found"))
    if found is None:
        results.append(record(netlist, "openroad", f"session failed: {reason}"))
        results.append(record(spef, "openroad read_spef", f"session failed: {reason}"))
        return
    results.append(record(netlist, "openroad", "", found["linked"][0]))
    results.append(record(spef, "openroad read_spef", "", annotation(found)))


def read_gds(path, level, results, partition_box=None):
    """Top cell, cells, layers and fill of one stream; the bounding box of its top cell."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        results.append(record(path, "klayout", f"no klayout module in {sys.executable}: {error}"))
        return None
    layout = kdb.Layout()
    try:
        layout.read(path)
    except (RuntimeError, OSError) as error:
        results.append(record(path, "klayout", f"not read: {error}"))
        return None
    tops = [cell.name for cell in layout.top_cells()]
    counts = {}
    if len(tops) == 1:
        for instance in layout.top_cell().each_inst():
            name = instance.cell.name
            counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    fill = sum(count for name, count in counts.items() if name.startswith(FILL))
    problems = []
    if tops != [level]:
        problems.append(f"top cells {', '.join(tops) or 'none'}, expected {level} alone")
    if layout.layers() == 0:
        problems.append("no layers")
    if fill == 0:
        problems.append("no fill cells in the top cell")
    detail = (f"top cell {', '.join(tops)}, {layout.cells()} cells, {layout.layers()} layers, "
              f"{fill} fill instances")
    if partition_box is not None:
        partition = layout.cell("fec_iteration")
        placed = counts.get("fec_iteration", 0)
        if partition is None or placed != PARTITIONS:
            problems.append(f"{placed} fec_iteration instances, expected {PARTITIONS}")
        elif partition.bbox() != partition_box:
            problems.append(f"fec_iteration cell {partition.bbox()} differs from the partition's stream "
                            f"{partition_box}")
        else:
            detail += f", {placed} fec_iteration instances the size of the partition's stream"
    results.append(record(path, "klayout", "; ".join(problems), detail))
    return layout.top_cell().bbox() if len(tops) == 1 else None


def read_bands(options, folder, results):
    lef = os.path.join(folder, "fec_iteration", "fec_iteration.lef")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "m6_free.py")
    status, lines = run([sys.executable, script, lef], os.path.join(options.out, "m6_free.log"))
    summary = [line for line in lines if line.startswith("m6_free:")]
    line = summary[-1] if summary else "no summary"
    problem = "" if status == 0 and line.startswith("m6_free: PASS") else line
    results.append(record(lef, "m6_free.py", problem, line.replace("m6_free: PASS, ", "")))


def record(path, tool, problem, detail=""):
    return {"file": path, "tool": tool, "result": "FAIL" if problem else "PASS",
            "detail": problem or detail}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top-vars", required=True)
    parser.add_argument("--block-vars", required=True)
    parser.add_argument("--out", default="build/handoff_readback")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    folder = options.folder

    results = []
    missing = [path for path in (options.top_vars, options.block_vars) if not os.path.isfile(path)]
    for path in missing:
        results.append(record(path, "-", "missing"))
    if not missing:
        read_top(options, folder, results)
        read_partition(options, folder, results)
    box = read_gds(os.path.join(folder, "fec_iteration", "fec_iteration.gds"), "fec_iteration", results)
    read_gds(os.path.join(folder, "fec_decoder", "fec_decoder.gds"), "fec_decoder", results, box)
    read_bands(options, folder, results)

    for entry in results:
        entry["file"] = os.path.relpath(entry["file"], folder) if entry["file"].startswith(folder) else entry["file"]
    with open(os.path.join(options.out, "readback.json"), "w") as handle:
        json.dump(results, handle, indent=1)

    width = max(len(entry["file"]) for entry in results)
    for entry in results:
        print(f"{entry['result']:4}  {entry['file']:{width}}  {entry['tool']:18}  {entry['detail']}")
    failed = [entry for entry in results if entry["result"] != "PASS"]
    if failed:
        print(f"handoff_readback: FAIL, {len(failed)} of {len(results)} read-backs")
        return 1
    print(f"handoff_readback: PASS, {len(results)} read-backs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
