#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py  shift simulation through every scan chain
# ------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "scan", "scan_shift_tb.sv")
MODELS = os.path.join(REPOSITORY, "tb", "models")
WALK = os.path.join(REPOSITORY, "scripts", "scan_shift.tcl")

# Bits compared at scan_out after the longest chain is full
PATTERN_BITS = 256

# The kit installs behavioural models of its RVT cells only. dff.v
# redefines the flops without unknown states, so it is left out.
KIT_EXCLUDED = {"dff.v"}

# Zero-delay clock buffers and gates would let a flop behind more of
# them capture its predecessor's new value, so every flop output is
# delayed in simulation.
FLOP_DELAY_NS = 0.1

# Messages that the tools may give. The kit's models carry timing checks
# and conditional paths that Icarus does not support, which a zero-delay
# run does not need. The SRAM models report unknown controls while the
# chains still hold unknown values.
COMPILE_MESSAGES = re.compile(
    r"asap7sc7p5t_\w+\.v:\d+: (warning: Timing checks are not supported\."
    r"|sorry: ifnone with an edge-sensitive path is not supported\.)")
MODEL_MESSAGE = re.compile(r"tb/models/fake\w+\.sv:\d+: fake\w+: unknown ")
RUN_MESSAGES = re.compile(
    r"(ERROR: .*tb/models/fake\w+\.sv:\d+: fake\w+: unknown |\s+Time: \d+\s+Scope: "
    r"|SCAN SHIFT DONE$|\S+scan_shift_tb\.sv:\d+: \$finish called at )")

# Bench faults that move a test port during shift, which the bench's
# assertion must report
BENCH_FAULTS = {
    "scan_en_pulse": "FAULT_SCAN_EN_PULSE",
    "reset_pulse": "FAULT_RESET_PULSE",
}

CHAIN_LINE = re.compile(
    r"^chain (\d+) clock (\S+) flops (\d+) buffers (\d+) invert ([01]) blocks (\S+) last (\S+)$")


class CheckError(Exception):
    pass


# ==================================================================
# Database
# ==================================================================

def walk(database, folder, netlist, fault=None, fault_chain=None, threads=2):
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    os.makedirs(folder, exist_ok=True)
    chains = os.path.join(folder, "chains.txt")
    log = os.path.join(folder, "walk.log")
    environment = dict(os.environ, INPUT=database, CHAINS=chains, NETLIST=netlist)
    if fault:
        environment.update(FAULT=fault, FAULT_CHAIN=str(fault_chain))
    for stale in (chains, netlist):
        if os.path.exists(stale):
            os.remove(stale)
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), WALK],
            env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("FAIL", "Chain", "Planted", "scan_shift")):
            print(f"  {line}")
    if result.returncode != 0:
        raise CheckError(f"chain walk of {database} failed, see {log}")
    if not os.path.isfile(netlist):
        raise CheckError(f"chain walk of {database} wrote no netlist")
    return read_chains(chains)


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = CHAIN_LINE.match(line.strip())
            if not match:
                raise CheckError(f"unparsed chain report line in {path}: {line.strip()}")
            index, clock, flops, buffers, invert, blocks, last = match.groups()
            chains[int(index)] = {
                "clock": clock,
                "flops": int(flops),
                "buffers": int(buffers),
                "invert": int(invert),
                "blocks": [] if blocks == "-" else blocks.split(","),
                "last": last,
            }
    if not chains:
        raise CheckError(f"no chain in {path}")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"chain indices {sorted(chains)} are not 0 to {len(chains) - 1}")
    return chains


# Block crossings add the partition's own chain, with its length and
# inversion
def resolve(chains, block_chains):
    for index, chain in chains.items():
        chain["length"] = chain["flops"]
        for crossing in chain["blocks"]:
            instance, block_index = crossing.rsplit(":", 1)
            if block_chains is None or int(block_index) not in block_chains:
                raise CheckError(f"chain {index} crosses {crossing} with no partition chain")
            inner = block_chains[int(block_index)]
            chain["length"] += inner["flops"]
            chain["invert"] ^= inner["invert"]
        if chain["clock"] not in ("core_clk", "rx_clk"):
            raise CheckError(f"chain {index} is clocked by {chain['clock']}")
        if chain["length"] == 0:
            raise CheckError(f"chain {index} holds no flop")


# ==================================================================
# Cell models
# ==================================================================

def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(path for path in glob.glob(os.path.join(folder, "*.v"))
                   if os.path.basename(path) not in KIT_EXCLUDED)
    if not files:
        raise CheckError(f"no cell models in {folder}")
    modules = {}
    header = re.compile(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", re.S)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            name, _, ports, body = match.groups()
            ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                outputs.update(part.strip() for part in declaration.split(","))
            modules[name] = (ports, outputs)
    return files, modules


# Each threshold variant is simulated with the RVT model of the same
# cell
def write_shims(netlists, modules, path):
    masters = set()
    for netlist in netlists:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"^\s*(\w+)_ASAP7_75t_(\w+)\s", line)
                if match:
                    masters.add(match.groups())
    lines = [
        "// ------------------------------------------------------------------",
        f"// {os.path.basename(path)}  threshold variants of the kit's RVT models",
        "// ------------------------------------------------------------------",
        "",
        "// Generated by scripts/scan_shift.py",
        "",
        "`timescale 1ns/1ps",
    ]
    for name, threshold in sorted(masters):
        if threshold == "R":
            raise CheckError(f"{name}_ASAP7_75t_R in the netlist would bypass the flop delay")
        if name not in modules:
            raise CheckError(f"no kit model for {name}_ASAP7_75t_{threshold}")
        ports, outputs = modules[name]
        delayed = name.startswith(("DFF", "SDF")) and outputs
        lines.append("")
        lines.append(f"module {name}_ASAP7_75t_{threshold} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {'output' if port in outputs else 'input'} {port};")
        if delayed:
            for port in sorted(outputs):
                lines.append(f"  wire {port}_cell;")
                lines.append(f"  assign #{FLOP_DELAY_NS} {port} = {port}_cell;")
        connections = ", ".join(
            f".{port}({port}_cell)" if delayed and port in outputs else f".{port}({port})"
            for port in ports)
        lines.append(f"  {name}_ASAP7_75t_R model ({connections});")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(masters)


# ==================================================================
# Simulation
# ==================================================================

# Any other message fails the check, since it can hide a port or width
# mismatch between a netlist and a model
def expected_messages(path, allowed):
    with open(path) as handle:
        others = [line.rstrip() for line in handle if line.strip() and not allowed.search(line)]
    if others:
        for line in others[:5]:
            print(f"  {line}")
        raise CheckError(f"{len(others)} unexpected messages in {path}")


def simulate(level, chains, netlists, folder, timeout, bench_defines=()):
    files, modules = kit_models()
    shims = os.path.join(folder, "cells.v")
    masters = write_shims(netlists, modules, shims)

    # Every chain takes its own random bits, both clocks for the whole run
    count = len(chains)
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS
    generator = random.Random(20261220)
    stimulus = {index: [generator.randint(0, 1) for _ in range(cycles)] for index in chains}
    stimulus_path = os.path.join(folder, "stimulus.mem")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[index][cycle]) for index in reversed(range(count))) + "\n")
    rx_mask = sum(1 << index for index, chain in chains.items() if chain["clock"] == "rx_clk")

    image = os.path.join(folder, "scan_shift.vvp")
    defines = [f"-DSCAN_CHAINS={count}", f"-DSCAN_CYCLES={cycles}", "-DFAKERAM_NO_MONITOR"]
    if level == "fec_decoder":
        defines.append("-DSCAN_TOP")
    defines += [f"-D{define}" for define in bench_defines]
    sources = [BENCH, shims] + files + sorted(glob.glob(os.path.join(MODELS, "*.sv"))) + netlists
    started = time.time()
    compile_log = os.path.join(folder, "compile.log")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + defines + sources,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(image):
        raise CheckError(f"iverilog failed, see {compile_log}")
    expected_messages(compile_log, COMPILE_MESSAGES)
    compiled = time.time() - started
    print(f"  compiled {masters} cell masters and {len(netlists)} netlists in {compiled:.0f} s, "
          f"{cycles} cycles on each clock")

    core_log = os.path.join(folder, "scan_out_core.txt")
    rx_log = os.path.join(folder, "scan_out_rx.txt")
    run_log = os.path.join(folder, "simulation.log")
    for stale in (core_log, rx_log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(run_log, "w") as handle:
        result = subprocess.run(
            ["vvp", "-n", image, f"+stimulus={stimulus_path}", f"+rx_mask={rx_mask:x}",
             f"+core_log={core_log}", f"+rx_log={rx_log}"],
            stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    simulated = time.time() - started - compiled
    os.remove(image)
    with open(run_log) as handle:
        run_lines = handle.read().splitlines()
    if result.returncode != 0 or "SCAN SHIFT DONE" not in run_lines:
        raise CheckError(f"simulation did not finish, see {run_log}")
    expected_messages(run_log, RUN_MESSAGES)
    model_messages = sum(1 for line in run_lines if MODEL_MESSAGE.search(line))
    print(f"  simulated in {simulated:.0f} s, {model_messages} SRAM model messages in {run_log}")

    observed = {}
    for clock, path in (("core_clk", core_log), ("rx_clk", rx_log)):
        with open(path) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        if len(rows) != cycles or any(not re.fullmatch(r"[01xzXZ]{%d}" % count, row) for row in rows):
            raise CheckError(f"{path} holds {len(rows)} rows, not {cycles} of {count} bits")
        for index, chain in chains.items():
            if chain["clock"] == clock:
                observed[index] = [row[count - 1 - index].lower() for row in rows]
    return stimulus, observed, cycles


# The delay at which every later scan_out bit repeats the scan_in bit,
# with the chain's own inversion or the opposite one
def measured_delay(sent, seen, invert, cycles):
    for polarity in (invert, 1 - invert):
        expected = ["1" if bit ^ polarity else "0" for bit in sent]
        for delay in range(1, cycles - PATTERN_BITS // 2):
            if all(seen[cycle] == expected[cycle - delay] for cycle in range(delay, cycles)):
                return str(delay) if polarity == invert else f"{delay} inverted"
    return "none"


def judge(chains, stimulus, observed, cycles):
    failures = 0
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        sent = stimulus[index]
        seen = observed[index]
        expected = ["1" if bit ^ chain["invert"] else "0" for bit in sent]
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
        unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in "01")
        delay = measured_delay(sent, seen, chain["invert"], cycles)
        verdict = "pass" if not wrong else "FAIL"
        print(f"Shift: chain {index} on {chain['clock']}, length {length}, "
              f"measured {delay}, "
              f"{cycles - length - len(wrong)} of {cycles - length} bits right, {unknown} unknown: {verdict}")
        if wrong:
            failures += 1
            print(f"FAIL: chain {index} first differs at cycle {wrong[0]} "
                  f"(scan_out {seen[wrong[0]]}, expected {expected[wrong[0] - length]})")
    return failures


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", required=True, choices=["fec_iteration", "fec_decoder"])
    parser.add_argument("--database", required=True)
    parser.add_argument("--block-database", help="partition database, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["cut", "swap"])
    parser.add_argument("--fault-netlist", help="where the netlist with the fault is written")
    parser.add_argument("--fault-chain", type=int, default=1)
    parser.add_argument("--bench-fault", choices=sorted(BENCH_FAULTS),
                        help="a test port that the bench moves during shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=14400)
    arguments = parser.parse_args()

    started = time.time()
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    try:
        netlists = []
        block_chains = None
        if arguments.level == "fec_decoder":
            if not arguments.block_database:
                raise CheckError("the top needs --block-database")
            print(f"Partition: {arguments.block_database}")
            block_folder = os.path.join(folder, "fec_iteration")
            block_netlist = os.path.join(block_folder, "netlist.v")
            block_chains = walk(arguments.block_database, block_folder, block_netlist,
                                threads=arguments.threads)
            resolve(block_chains, None)
            netlists.append(block_netlist)

        print(f"Level: {arguments.level}, {arguments.database}")
        netlist = os.path.join(folder, "netlist.v")
        if arguments.fault:
            netlist = os.path.abspath(arguments.fault_netlist or os.path.join(folder, "netlist_fault.v"))
            os.makedirs(os.path.dirname(netlist), exist_ok=True)
        chains = walk(arguments.database, folder, netlist, arguments.fault, arguments.fault_chain,
                      arguments.threads)
        resolve(chains, block_chains)
        netlists.append(netlist)

        bench_defines = [BENCH_FAULTS[arguments.bench_fault]] if arguments.bench_fault else []
        if bench_defines:
            print(f"  Planted: {arguments.bench_fault} in the bench ({bench_defines[0]})")
        stimulus, observed, cycles = simulate(arguments.level, chains, netlists, folder, arguments.timeout,
                                              bench_defines)
        failures = judge(chains, stimulus, observed, cycles)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL: {error}")
        failures = 1

    elapsed = time.time() - started
    if failures:
        print(f"scan_shift: {arguments.level} FAILS ({failures}), {elapsed:.0f} s")
        return 1
    print(f"scan_shift: {arguments.level} shifts through {len(chains)} chains, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
