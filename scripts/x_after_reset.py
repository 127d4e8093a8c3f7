#!/usr/bin/env python3
# ------------------------------------------------------------------
# x_after_reset.py  four-state Icarus run of the top from reset
# ------------------------------------------------------------------
"""Usage: x_after_reset.py [--out FOLDER] [--cycles N] [--rows N] RTL_FILE...

Icarus cannot read the RTL's package imports and unpacked-array
expressions, so Yosys elaborates it first (read_slang and proc, no
optimization) into one plain Verilog module, with the SRAMs left as
cells. Icarus then runs scripts/x_after_reset_tb.sv on it with the
SRAM models of tb/models, every register and memory starting unknown.
The models are built without their access monitor, which Icarus cannot
read (FAKERAM_NO_MONITOR).
After reset the bench sends five register reads and then --rows rows
of zeros, which are codewords, and judges the outputs from the release
of the resets to --cycles core cycles after the last row.
The check fails if any step fails, times out or ends without a verdict.
"""

import argparse
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")

ELABORATE = """read_liberty -lib {libs}
read_slang {files} --top fec_decoder
hierarchy -top fec_decoder
proc
bwmuxmap
opt_clean -purge
write_verilog -noattr {output}
"""


def run(step, command, log, timeout):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        status = error
    if status != 0:
        print(f"FAIL: {step} ended with {status}, see {log}")
    return status == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", nargs="+")
    parser.add_argument("--out", default="build/own/x_after_reset")
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--rows", type=int, default=44)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    bench = os.path.join(REPOSITORY, "scripts/x_after_reset_tb.sv")
    models = [os.path.join(REPOSITORY, f"tb/models/{macro}.sv") for macro in MACROS]
    libs = [os.path.join(PLATFORM, f"{macro}.lib") for macro in MACROS]
    missing = [path for path in options.rtl + [bench] + models + libs if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL: {path}: missing")
    if missing:
        print("x_after_reset: FAIL, inputs missing")
        return 1

    os.makedirs(options.out, exist_ok=True)
    design = os.path.join(options.out, "fec_decoder_elaborated.v")
    script = os.path.join(options.out, "elaborate.ys")
    simulation = os.path.join(options.out, "x_after_reset.vvp")
    with open(script, "w") as handle:
        handle.write(ELABORATE.format(libs=" ".join(libs), files=" ".join(options.rtl), output=design))

    steps = [
        ("yosys", ["yosys", "-q", "-s", script], "elaborate.log"),
        ("iverilog", ["iverilog", "-g2012", "-DFAKERAM_NO_MONITOR", "-s", "x_after_reset_tb", "-o", simulation, design, bench] + models,
         "compile.log"),
        ("vvp", ["vvp", "-n", simulation, f"+check_cycles={options.cycles}", f"+rows={options.rows}"], "run.log"),
    ]
    for step, command, log in steps:
        if not run(step, command, os.path.join(options.out, log), options.timeout):
            print("x_after_reset: FAIL, the run did not complete")
            return 1

    with open(os.path.join(options.out, "run.log"), errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    verdicts = [line for line in lines if line.startswith("x_after_reset: ")]
    for line in lines:
        if line.startswith(("unknown output", "read response")) or " cycles judged" in line:
            print(line)
    if not verdicts:
        print("FAIL: the bench gave no verdict")
        print("x_after_reset: FAIL, no verdict")
        return 1
    print(verdicts[-1])
    return 0 if verdicts[-1].startswith("x_after_reset: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
