#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_benches.py  partition and ring benches under Verilator
# ------------------------------------------------------------------

import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

# name, rows, generator options, stream gap percentages
CASES = [
    ("clean", 24, [], [0, 30]),
    ("single", 24, ["--error", "12,100,5", "--error", "4,3,17"], [0, 30]),
    ("upper", 26, ["--error", "12,16,7", "--error", "12,25,7", "--error", "12,34,7", "--error", "12,43,7"], [0]),
    ("patch", 24, ["--error", "13,0,63", "--error", "13,8,62", "--error", "14,0,61"], [0]),
    ("rule", 26, ["--invalid", "12", "--row-break", "16", "--error", "14,40,9", "--error", "22,41,3"], [0, 30]),
    ("load", 30, ["--ber", "4e-3"], [0, 20]),
    ("worst", 28, ["--three-per-lane", "14", "--three-per-lane", "15"], [0]),
]


def sources(bench):
    rtl = os.path.join(REPOSITORY, "rtl")
    iteration = sorted(glob.glob(os.path.join(rtl, "iteration", "*.sv")))
    packages = [os.path.join(rtl, "fec_pkg.sv"), os.path.join(rtl, "iteration", "gf_pkg.sv"),
                os.path.join(rtl, "iteration", "access_start_pkg.sv")]
    return packages + [f for f in iteration if f not in packages] + [
        os.path.join(REPOSITORY, "tb", "models", "fakeram_256x64.sv"),
        os.path.join(HERE, f"{bench}.sv"),
    ]


def build(folder, bench, *options):
    name = "_".join([bench, *(option.lstrip("-").replace("=", "") for option in options)])
    command = ["verilator", "--binary", "--assert", "--timing", "-j", "3",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", *options,
               "--top-module", bench, "-o", bench,
               "--Mdir", os.path.join(folder, f"{name}_obj"), *sources(bench)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"{bench} build failed")
    return os.path.join(folder, f"{name}_obj", bench)


def report(result, label):
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("PASS", "FAIL", "FAULT", "beats")) or "rror" in line]
    print("\n".join(f"{label}: {line}" for line in lines))
    return result.returncode == 0 and any(line.startswith("PASS") for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Run the partition and ring benches.")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "memory", "smoke"))
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    passed = 0
    failed = 0

    # Flips timed against the stream, one case of the ring model per row
    binary = build(arguments.work, "ring_tb")
    table = os.path.join(REPOSITORY, "tests", "cases", "access_table.csv")
    result = subprocess.run([binary, f"+table={table}", "+fakeram_random"],
                            capture_output=True, text=True)
    if report(result, "ring, Verilator"):
        passed += 1
    else:
        failed += 1

    # The same in four-state simulation, with the ring's content unknown.
    # Icarus cannot read the SRAM model's access monitor, so it is left out.
    ring_units = ["access_start_pkg", "access_table", "stream_registers", "sram_256x64", "sram_ring",
                  "flip_locator", "flip_queue", "recent_read_table", "write_back", "output_register"]
    rtl = os.path.join(REPOSITORY, "rtl")
    files = [os.path.join(rtl, "fec_pkg.sv"), os.path.join(rtl, "iteration", "gf_pkg.sv")]
    files += [os.path.join(rtl, "iteration", f"{unit}.sv") for unit in ring_units]
    files += [os.path.join(REPOSITORY, "tb", "models", "fakeram_256x64.sv"), os.path.join(HERE, "ring_tb.sv")]
    image = os.path.join(arguments.work, "ring_tb.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFAKERAM_NO_MONITOR", "-o", image,
                           "-s", "ring_tb", *files],
                              capture_output=True, text=True)
    result = subprocess.run(["vvp", "-n", image, f"+table={table}"], capture_output=True, text=True)
    if compiled.returncode == 0 and report(result, "ring, Icarus four-state"):
        passed += 1
    else:
        print(compiled.stderr[-2000:])
        failed += 1

    # Encoded rows through the whole partition against the row model
    binary = build(arguments.work, "partition_tb")
    for name, rows, options, gaps in CASES:
        folder = os.path.join(arguments.work, name)
        subprocess.run([sys.executable, os.path.join(HERE, "make_partition_case.py"),
                        "--out", folder, "--rows", str(rows), *options], check=True)
        for gap in gaps:
            result = subprocess.run([binary, f"+case={folder}", f"+rows={rows}",
                                     f"+gaps={gap}", "+fakeram_random"],
                                    capture_output=True, text=True)
            if report(result, f"partition {name}, gaps {gap}%"):
                passed += 1
            else:
                failed += 1

    # One root engine at its rated rate, a row in about 320 cycles
    binary = build(arguments.work, "partition_tb", "-GROOT_ENGINES=1")
    folder = os.path.join(arguments.work, "load")
    result = subprocess.run([binary, f"+case={folder}", "+rows=30", "+gaps=20", "+fakeram_random"],
                            capture_output=True, text=True)
    if report(result, "partition load, one root engine, gaps 20%"):
        passed += 1
    else:
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
