#!/usr/bin/env python3
"""Four-state reset simulation of the RTL in Icarus."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent


def say(text):
    print(f"reset-xcheck: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    say("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", type=Path, default=Path("."), help="folder that holds the RTL files of design.json")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    start = time.time()

    # Collect the RTL, the macro model and the clock gate cell
    # The kit's clock gate model is a UDP latch, which keeps an unknown enable unknown.
    design = json.loads(Path("design.json").read_text())
    files = [args.sources / path for path in design["files"]]
    files.append(Path("models/fakeregfile_128x64.sv"))
    cells = sorted((args.platform / "verilog" / "stdcell").glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(cells) != 1:
        fail(f"found {len(cells)} ASAP7 sequential cell models under {args.platform}")
    for path in files:
        if not path.is_file():
            fail(f"no source {path}")
    say(f"compiling {len(files)} files of {args.sources} with Icarus")

    # Compile
    # Icarus follows the language in taking the else branch of an if whose condition is unknown,
    # and the default of a case whose selector is unknown, so an X that only steers such a choice
    # can be hidden. The check sees every X that reaches a control output.
    args.out.mkdir(parents=True, exist_ok=True)
    program = args.out / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", "reset_xcheck_tb", "-I", str(args.sources / "rtl"),
               str(HERE / "reset_xcheck_tb.sv"), *map(str, files), str(cells[0])]
    try:
        done = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("iverilog is not installed")
    (args.out / "compile.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "error" in line.lower()]
        fail(f"the RTL does not compile: {errors[0] if errors else 'see ' + str(args.out / 'compile.log')}")

    # Simulate and take the verdict
    verdict = ""
    with (args.out / "reset_xcheck.log").open("w") as log:
        process = subprocess.Popen(["vvp", "-n", str(program)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("reset-xcheck:"):
                print(line, end="", flush=True)
                if re.match(r"reset-xcheck: (PASS|FAIL),", line):
                    verdict = line
        process.wait()
    say(f"{time.time() - start:.1f} s")
    if process.returncode or not verdict:
        fail(f"the simulation gave no verdict, see {args.out / 'reset_xcheck.log'}")
    sys.exit(0 if verdict.startswith("reset-xcheck: PASS") else 1)


if __name__ == "__main__":
    main()
