#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_runs.py : runs every bench run in the simulator
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--sim", default="poppy")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/bench_runs")
parser.add_argument("--lanes", type=int, default=None)
parser.add_argument("--runs", nargs="*", default=None)
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--plusargs", nargs="*", default=[])
parser.add_argument("--extra-runs", default=None)
arguments = parser.parse_args()

design = json.loads(pathlib.Path(arguments.design).read_text())
bench = design["bench"]
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# Sources, with the top's lane count changed in a copy when asked
rtl_files = list(design["files"])
if arguments.lanes is not None:
    top_file = pathlib.Path(next(name for name in rtl_files if name.endswith("/pme.sv")))
    text = top_file.read_text()
    changed, count = re.subn(r"(LANES_PER_GRID\s*=\s*)\d+", rf"\g<1>{arguments.lanes}", text, count=1)
    if count != 1:
        sys.exit(f"bench: no LANES_PER_GRID default in {top_file}")
    copy = out / f"pme_lanes{arguments.lanes}.sv"
    copy.write_text(changed)
    rtl_files = [str(copy) if name == str(top_file) else name for name in rtl_files]

# Cases written by the model at the lane count asked for. The committed cases
# are for two lanes, and four lanes round the gather differently.
case_words = []
if arguments.lanes is not None:
    cases = out / "cases"
    shutil.rmtree(cases, ignore_errors=True)
    writer = pathlib.Path(design["model"]).parent / "gen_cases.py"
    command = [sys.executable, str(writer), "--lanes", str(arguments.lanes), "--out", str(cases)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "cases.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"bench: the model wrote no cases at {arguments.lanes} lanes (see {out / 'cases.log'})")
    case_words = [f"+cases={cases}"]

models = []
for macro in ("fakeram_256x64", "fakeram_256x128", "ICGx1_ASAP7_75t_R"):
    models.append(f"tb/models/{macro}.sv")
sources = models + rtl_files + list(bench["files"])

# Runs, and those of the extra benches of the same top in a sign-off
# configuration
runs = list(bench["plusargs"])
if arguments.extra_runs:
    configuration = tomllib.loads(pathlib.Path(arguments.extra_runs).read_text())
    extra = [entry for entry in configuration.get("extra_bench", []) if entry.get("top") == bench["top"]]
    if not extra:
        sys.exit(f"bench: {arguments.extra_runs} has no extra bench of {bench['top']}")
    for entry in extra:
        runs += entry["plusargs"]
if arguments.runs:
    runs = [run for run in runs if any(f"test={name}" in run.split() or f"+test={name}" in run.split() for name in arguments.runs)]

passed = 0
failed = 0
for run in runs:
    words = [word for word in run.split() if not word.startswith("+verilator")] + arguments.plusargs
    name = ",".join(word.lstrip("+") for word in words)
    log = out / (re.sub(r"[^A-Za-z0-9_.,=-]", "_", name) + ".log")
    command = [arguments.sim, "sim", "--timescale", bench.get("timescale", "1ns/1ps"),
               *sources, "--top", bench["top"], "--seed", "1", *words, *case_words]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output = "time-out\n"
        code = -1
    log.write_text(" ".join(command) + "\n" + output)
    lines = [line for line in result.stdout.splitlines() if line.strip()] if code != -1 else []
    good = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    print(f"{'PASS' if good else 'FAIL'}  {name}  ({log})")
    if good:
        passed += 1
    else:
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(0 if failed == 0 and passed > 0 else 1)
