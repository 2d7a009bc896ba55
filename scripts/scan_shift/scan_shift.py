#!/usr/bin/env python3
"""Scan shift simulation of the gate netlist through every chain."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
CFG_CHAIN = 15
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
REPEATER = re.compile(r"^(BUF|HB|INV)")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_R\b")
HERE = Path(__file__).resolve().parent


def say(text):
    print(f"scan-shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    say("FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """The flops of each chain in the stitching list, after checking every line of it."""
    if not path.is_file():
        fail(f"no chain list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        fail(f"{path} does not start with the header chain, position, instance, clock")
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path} line {number} is not understood: {line!r}")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
        if chain not in chains:
            fail(f"{path} line {number} names chain {chain}")
        if position != len(chains[chain]):
            fail(f"{path} line {number} gives position {position} of chain {chain}, expected {len(chains[chain])}")
        expected = "clk_cfg" if chain == CFG_CHAIN else "clk_core"
        if clock != expected:
            fail(f"{path} line {number} puts a {clock} flop on chain {chain}, which is {expected}")
        chains[chain].append(instance)
    for chain, flops in chains.items():
        if not flops:
            fail(f"chain {chain} has no flops in {path}")
    return chains


def read_netlist(path):
    """The loads of every net, and the scan flops with their QN nets."""
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    loads = {}
    flops = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = plain(name)
        pins = dict(PIN.findall(body))
        if cell.startswith("SDFH"):
            flops[name] = pins.get("QN", "")
        for pin, net in pins.items():
            if pin == "SI" or (REPEATER.match(cell) and pin == "A"):
                loads.setdefault(net, []).append((name, pin, pins.get("Y", "")))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(source, []).append(("assign", "A", target))
    return loads, flops


def trace_chain(chain, loads, flops):
    """The flops from scan_in to scan_out of one chain, through buffers and inverters."""
    order = []
    net = f"scan_in[{chain}]"
    while True:
        targets = []
        nets = [net]
        while nets:
            current = nets.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                targets.append(("port", current))
            for name, pin, output in loads.get(current, []):
                if pin == "SI":
                    targets.append(("flop", name))
                elif output:
                    nets.append(output)
        if len(targets) != 1:
            return order, f"the scan path after {order[-1] if order else net} reaches {len(targets)} scan inputs or ports"
        kind, name = targets[0]
        if kind == "port":
            return order, "" if name == f"scan_out[{chain}]" else f"the scan path ends at {name} after {len(order)} flops"
        if name in order or len(order) > len(flops):
            return order, f"the scan path loops at {name}"
        order.append(name)
        net = flops[name]


def build_cells(platform, folder):
    """Cell models for the three thresholds, with a delay on every flop output.

    The kit models have no delay, so whether a flop clocked through more buffers than its
    chain neighbour takes the neighbour's old value would rest on the simulator's event
    order. A 10 ps delay on the flop outputs settles it without touching the clock paths.
    """
    source = platform / "verilog" / "stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [source / "empty.v"]
    if len(files) < 6 or not all(path.is_file() for path in files):
        fail(f"the ASAP7 cell models are missing under {source}")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path in files:
        text = path.read_text()
        if "_SEQ_" in path.name:
            text, count = FLOP_OUTPUT.subn(r"\1buf #(0.01) (\2, ", text)
            if count < 10:
                fail(f"found only {count} flop outputs in {path}")
        for threshold in ("R", "L", "SL"):
            target = folder / f"{path.stem}_{threshold}.v"
            target.write_text(CELL_SUFFIX.sub(f"_ASAP7_75t_{threshold}", text))
            written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--macro-model", type=Path, default=Path("models/fakeregfile_128x64.sv"))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    start = time.time()

    # Check the list against the netlist
    say(f"reading {args.chains}")
    chains = read_chains(args.chains)
    listed = [flop for flops in chains.values() for flop in flops]
    if len(set(listed)) != len(listed):
        fail(f"{len(listed) - len(set(listed))} flops are listed twice")
    say(f"reading {args.netlist}")
    loads, flop_outputs = read_netlist(args.netlist)
    flops = set(flop_outputs)
    missing = sorted(set(listed) - flops)
    unlisted = sorted(flops - set(listed))
    if missing:
        fail(f"{len(missing)} listed flops are no scan flops of the netlist, first {missing[0]}")
    if unlisted:
        fail(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    say(f"{len(flops)} scan flops, all listed, chain lengths "
        + " ".join(str(len(chains[chain])) for chain in range(CHAINS)))

    # Trace each chain in the netlist and compare its order with the list
    problems = 0
    for chain in range(CHAINS):
        order, trouble = trace_chain(chain, loads, flop_outputs)
        if trouble:
            problems += 1
            say(f"FAIL chain {chain}: {trouble}")
        elif order != chains[chain]:
            problems += 1
            first = next((position for position, (traced, listed_flop) in enumerate(zip(order, chains[chain]))
                          if traced != listed_flop), min(len(order), len(chains[chain])))
            say(f"FAIL chain {chain}: traced {len(order)} flops, listed {len(chains[chain])}, "
                f"first difference at position {first}")
    if problems:
        say(f"{problems} chains differ from the list, simulating all the same")
    else:
        say("every chain traced in the netlist as listed")

    # Compile the netlist with the cell models
    if not args.macro_model.is_file():
        fail(f"no macro model {args.macro_model}")
    cells = build_cells(args.platform, args.out / "cells")
    program = args.out / "scan_shift.vvp"
    say("compiling the netlist with Icarus")
    compile_log = args.out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "scan_shift_tb",
               str(HERE / "scan_shift_tb.sv"), str(args.netlist), str(args.macro_model), *map(str, cells)]
    try:
        done = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog is not installed")
    compile_log.write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "error" in line.lower()]
        fail(f"the netlist does not compile: {errors[0] if errors else 'see ' + str(compile_log)}")

    # Shift and judge
    plusargs = [f"+length{chain}={len(chains[chain])}" for chain in range(CHAINS)]
    verdict = ""
    with (args.out / "scan_shift.log").open("w") as log:
        process = subprocess.Popen(["vvp", "-n", str(program), *plusargs], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan-shift:"):
                print(line, end="", flush=True)
                if re.match(r"scan-shift: (PASS|FAIL)", line):
                    verdict = line
        process.wait()
    say(f"{time.time() - start:.0f} s")
    if process.returncode or not verdict:
        fail(f"the simulation gave no verdict, see {args.out / 'scan_shift.log'}")
    if problems and verdict.startswith("scan-shift: PASS"):
        fail(f"the simulation passed, but {problems} chains of the netlist differ from the list")
    sys.exit(0 if verdict.startswith("scan-shift: PASS") else 1)


if __name__ == "__main__":
    main()
