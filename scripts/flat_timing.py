#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py  flat setup and hold of the top, modes and corners
# ------------------------------------------------------------------
"""Usage: flat_timing.py [--no-spef] [--out FOLDER] [netlist and SPEF options]

Times the top's netlist with the four partitions' own netlist and SPEF
in sta, once for each mode and corner, and fails on negative setup or
hold slack, on a missing file or on a run that gives no slack. With
--no-spef the netlists are timed without parasitics and with ideal
clocks, and the result is a trial, not a pass.
"""

import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLACK = re.compile(r"^Slack: setup (\S+) ps, hold (\S+) ps")
VARS = "build/fec_decoder/orfs/objects/asap7/fec_decoder/base/vars.tcl"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iteration-netlist", default="build/fec_iteration/6_final.v")
    parser.add_argument("--iteration-spef", default="build/fec_iteration/6_final.spef")
    parser.add_argument("--decoder-netlist", default="build/fec_decoder/6_final.v")
    parser.add_argument("--decoder-spef", default="build/fec_decoder/6_final.spef")
    parser.add_argument("--sdc", default="constraints/fec_decoder.{mode}.sdc")
    parser.add_argument("--vars", default=VARS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--no-spef", action="store_true")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/own/flat")
    options = parser.parse_args()

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    inputs = [options.iteration_netlist, options.decoder_netlist, options.vars, script]
    inputs += [options.sdc.format(mode=mode) for mode in options.modes]
    if not options.no_spef:
        inputs += [options.iteration_spef, options.decoder_spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        print(f"FAIL: {path}: missing")
    if missing:
        print(f"flat_timing: FAIL, {len(missing)} inputs missing")
        return 1

    os.makedirs(options.out, exist_ok=True)
    environment = dict(os.environ,
                       VARS_TCL=options.vars,
                       ITERATION_NETLIST=options.iteration_netlist,
                       DECODER_NETLIST=options.decoder_netlist,
                       ITERATION_SPEF="" if options.no_spef else options.iteration_spef,
                       DECODER_SPEF="" if options.no_spef else options.decoder_spef)
    failures = 0
    worst = {"setup": None, "hold": None}
    print(f"{'Mode':6} {'Corner':6} {'Setup WNS ps':>12} {'Hold WNS ps':>12}")
    for mode in options.modes:
        for corner in options.corners:
            log = os.path.join(options.out, f"{mode}_{corner}.log")
            environment.update(SDC=options.sdc.format(mode=mode), TIMING_CORNER=corner)
            command = ["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit", script]
            try:
                with open(log, "w") as handle:
                    result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                            timeout=options.timeout)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
            with open(log, errors="replace") as handle:
                lines = handle.read().splitlines()
            found = [SLACK.match(line) for line in lines]
            found = [match for match in found if match]
            errors = [line for line in lines if line.startswith("Error")]
            if status != 0 or not found or errors:
                print(f"FAIL: {mode} {corner}: sta gave no slack (status {status}), see {log}")
                for line in errors[:3] or lines[-3:]:
                    print(f"  {line}")
                failures += 1
                continue
            setup, hold = (float(value) for value in found[-1].groups())
            print(f"{mode:6} {corner:6} {setup:12.1f} {hold:12.1f}")
            for kind, value in (("setup", setup), ("hold", hold)):
                worst[kind] = value if worst[kind] is None else min(worst[kind], value)
                if value < 0:
                    print(f"FAIL: {mode} {corner}: {kind} slack {value:.1f} ps")
                    failures += 1

    trial = " (trial without parasitics, ideal clocks)" if options.no_spef else ""
    if failures:
        print(f"flat_timing: FAIL{trial}, {failures} findings")
        return 1
    summary = f"worst setup {worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps"
    if options.no_spef:
        print(f"flat_timing: trial without parasitics, not a pass: {summary}")
        return 0
    if (tuple(options.modes), tuple(options.corners)) != (MODES, CORNERS):
        scope = f"{' '.join(options.modes)} at {' '.join(options.corners)}"
        print(f"flat_timing: partial run, not a pass: {summary} in {scope}")
        return 0
    print(f"flat_timing: PASS, {summary} in {len(MODES)} modes at {len(CORNERS)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
