#!/usr/bin/env python3
"""Throughput and latency figures of the bench's workload run."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

MIN_LOOKUPS_PER_KCYCLE = 1000
MAX_LATENCY_CYCLES = 8
WORKLOAD = "+test=workload"
LONG_FUNCTION = re.compile(r"^\w[^\n]*\) \{\n.*?^\}\n", re.M | re.S)
LONG_FUNCTION_CHARS = 1_000_000
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$", re.M)
VERILATOR_FLAGS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                   "--cc", "--exe", "--main", "--prefix", "Vbench", "-o", "bench"]


def say(text):
    print(f"check-bench-figures: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    say("FAIL")
    sys.exit(1)


def run(command, log, cwd=None):
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    log.write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "rror" in line]
        fail(f"{command[0]} failed: {errors[0] if errors else 'see ' + str(log)}")
    return done.stdout


def build(out, icg_model):
    """The bench as the sign-off bench check builds it, with the project's macro model."""
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    sources = [*design["files"], "models/fakeregfile_128x64.sv", str(icg_model), *bench["files"]]
    for path in sources:
        if not Path(path).is_file():
            fail(f"no source {path}")
    includes = sorted({str(Path(path).parent) for path in design["files"]} | set(design["inc"]) | set(bench["inc"]))
    defines = [*design.get("defines", []), *bench.get("defines", [])]
    command = ["verilator", *VERILATOR_FLAGS, "--timescale", bench.get("timescale") or "1ns/1ps",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), *(f"-D{define}" for define in defines),
               *(f"-I{path}" for path in includes), *sources]

    # Reuse the program while its sources and command are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = out / "build.stamp"
    program = out / "obj" / "bench"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say(f"reusing {program}, its sources are unchanged")
        return program
    stamp.unlink(missing_ok=True)

    say("translating the bench with Verilator")
    out.mkdir(parents=True, exist_ok=True)
    run(command, out / "verilator.log")
    make = ["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1",
            "OBJCACHE="]
    run([*make, "Vbench__pch.h.fast.gch"], out / "pch.log")

    # Compile the files that hold a very long function without optimisation
    # GCC takes about four minutes at -O1 over the bench's long processes, which Verilator puts
    # in one function of several megabytes, and the run is no slower without it. The reference
    # model's step also takes a minute, but at -O0 it triples the run. The precompiled header is
    # built first, so make does not take these objects for stale.
    long_files = []
    for path in sorted((out / "obj").glob("Vbench*.cpp")):
        text = path.read_text(errors="replace")
        longest = max((len(match[0]) for match in LONG_FUNCTION.finditer(text)), default=0)
        if "Slow" not in path.name and longest > LONG_FUNCTION_CHARS:
            long_files.append(path)
    if long_files:
        say("compiling " + ", ".join(path.name for path in long_files) + " at -O0")
    compiles = []
    for path in long_files:
        plan = run([*make, "-n", path.with_suffix(".o").name], out / f"{path.stem}.plan").strip().splitlines()
        if not plan or "-O1" not in plan[-1]:
            fail(f"no compile command for {path.name} in {out / (path.stem + '.plan')}")
        line = plan[-1].replace("-O1", "-O0", 1).replace("-include Vbench__pch.h.fast", "-include Vbench__pch.h")
        compiles.append(subprocess.Popen(["sh", "-c", line], cwd=out / "obj", stdout=subprocess.PIPE,
                                         stderr=subprocess.STDOUT, text=True))
        if len(compiles) == 2 or path == long_files[-1]:
            for process in compiles:
                output = process.communicate()[0]
                if process.returncode:
                    fail(f"a long file does not compile: {output[:300]}")
            compiles = []

    say("compiling the rest at -O1 on 2 jobs")
    run([*make, "-j", "2", "bench"], out / "compile.log")
    stamp.write_text(digest.hexdigest())
    return program


def judge(log_path):
    """Hold the workload's figures to the targets."""
    if not log_path.is_file():
        fail(f"no log {log_path}")
    text = log_path.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip()]
    problems = []
    if "BENCH FAIL" in text or not any(line.strip() == "BENCH PASS" for line in lines[-6:]):
        problems.append(f"the workload run did not end with BENCH PASS, see {log_path}")
    figures = {}
    for name, value in FIGURE.findall(text):
        figures[name] = int(value)
    throughput = figures.get("lookups_per_kcycle")
    latency = figures.get("latency_cycles")
    if throughput is None:
        problems.append(f"no line FIGURE lookups_per_kcycle N in {log_path}")
    else:
        say(f"lookups_per_kcycle {throughput}, at least {MIN_LOOKUPS_PER_KCYCLE}")
        if throughput < MIN_LOOKUPS_PER_KCYCLE:
            problems.append(f"lookups_per_kcycle {throughput} is below {MIN_LOOKUPS_PER_KCYCLE}")
    if latency is None:
        problems.append(f"no line FIGURE latency_cycles N in {log_path}")
    else:
        say(f"latency_cycles {latency}, at most {MAX_LATENCY_CYCLES}")
        if latency > MAX_LATENCY_CYCLES:
            problems.append(f"latency_cycles {latency} is above {MAX_LATENCY_CYCLES}")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        say("FAIL")
        sys.exit(1)
    say(f"PASS, {throughput} lookups a kilocycle and {latency} cycles latency")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/checks/bench"))
    parser.add_argument("--icg-model", type=Path, default=Path("scripts/icg_model.sv"))
    parser.add_argument("--log", type=Path, help="judge a saved log of the workload run instead of running it")
    args = parser.parse_args()
    start = time.time()

    if args.log:
        say(f"judging the saved log {args.log}")
        judge(args.log)
        return

    # Run the workload with the first clock's period, as the sign-off bench check does
    program = build(args.out, args.icg_model)
    period = json.loads(Path("design.json").read_text())["clocks"][0]["period_ns"]
    log_path = args.out / "workload.log"
    say(f"running {WORKLOAD} +period_ns={period:g}")
    with log_path.open("w") as log:
        try:
            done = subprocess.run([str(program.resolve()), "+verilator+seed+1", WORKLOAD, f"+period_ns={period:g}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            fail(f"the workload run gave no verdict in 600 s, see {log_path}")
    say(f"run ended with exit {done.returncode} after {time.time() - start:.0f} s, log {log_path}")
    judge(log_path)


if __name__ == "__main__":
    main()
