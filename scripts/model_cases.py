#!/usr/bin/env python3
# Model bad cases

import json
import subprocess
import sys
import time
from pathlib import Path

cases_file, model_dir, threads, seconds = sys.argv[1], Path(sys.argv[2]), sys.argv[3], int(sys.argv[4])
case_dir = model_dir / "cases"
case_dir.mkdir(parents=True, exist_ok=True)
failures = 0

for case in json.load(open(cases_file))["cases"]:
    name = case["name"]
    source = (model_dir / f"{case['model']}.m").read_text()

    # Apply the changes, each of which must match exactly once
    matched = True
    for change in case["changes"]:
        if source.count(change["old"]) != 1:
            print(f"model-cases: {name} FAIL, a change matches {source.count(change['old'])} times in {case['model']}")
            matched = False
            break
        source = source.replace(change["old"], change["new"])
    if not matched:
        failures += 1
        continue
    model = case_dir / f"{name}.m"
    model.write_text(source)

    # Build the verifier
    verifier = case_dir / f"{name}.bin"
    built = subprocess.run(["rumur", "--threads", threads, "--output", str(case_dir / f"{name}.c"), str(model)],
                           capture_output=True, text=True)
    if built.returncode == 0:
        built = subprocess.run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", str(verifier), str(case_dir / f"{name}.c"),
                                "-lpthread"], capture_output=True, text=True)
    if built.returncode != 0:
        print(f"model-cases: {name} FAIL, verifier not built: {built.stderr.strip()[:200]}")
        failures += 1
        continue

    # Run it: the case passes only when the verifier stops with the expected error
    start = time.time()
    log = case_dir / f"{name}.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run([str(verifier)], stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        print(f"model-cases: {name} FAIL, ran past {seconds} s")
        failures += 1
        continue
    text = log.read_text()
    states = next((line.strip() for line in text.splitlines() if " states, " in line and "rules fired" in line), "no count")
    if status != 0 and case["expect"] in text and "No error found" not in text:
        print(f"model-cases: {name} fails as expected in {case['model']} ({case['expect']}; {states})")
    else:
        print(f"model-cases: {name} FAIL, {case['model']} did not stop with '{case['expect']}' (exit {status}; {states})")
        failures += 1

print(f"model-cases: {'PASS' if failures == 0 else f'FAIL, {failures} cases'} in {case_dir}")
sys.exit(1 if failures else 0)
