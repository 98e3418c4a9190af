#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : power windows of the workload and their verdict
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
windows = commands.add_parser("windows")
windows.add_argument("--log", required=True)
windows.add_argument("--out", required=True)
windows.add_argument("--netlist", required=True)
judge = commands.add_parser("judge")
judge.add_argument("--table", required=True)
judge.add_argument("--netlist", required=True)
judge.add_argument("--parasitics", required=True)
judge.add_argument("--limit", type=float, default=15.0)
judge.add_argument("--coverage", type=float, default=98.0)
arguments = parser.parse_args()


def fail(text):
    print(f"check-idle-power: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Windows from the workload run
# ============================================================================

if arguments.command == "windows":
    path = pathlib.Path(arguments.log)
    if not path.is_file():
        fail(f"no workload log {path}")
    text = path.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        errors = [line for line in lines if line.startswith("ERROR")]
        first = f", first {errors[0][:120]}" if errors else ""
        fail(f"the workload did not pass on {arguments.netlist}{first} (see {path})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    out = pathlib.Path(arguments.out)
    for window in ("load", "idle"):
        try:
            start = float(figures[f"{window}_start_ns"])
            end = float(figures[f"{window}_end_ns"])
        except (KeyError, ValueError):
            fail(f"the workload printed no {window} window (see {path})")
        if end <= start:
            fail(f"the {window} window runs from {start} to {end} ns")
        (out / f"{window}.f").write_text(
            f"+vcd={out / (window + '_nets.vcd')}\n+dump_from_ns={start:.3f}\n+dump_to_ns={end:.3f}\n")
        print(f"{window} window {start:.3f} to {end:.3f} ns")
    sys.exit(0)

# ============================================================================
# Verdict from the power table
# ============================================================================

path = pathlib.Path(arguments.table)
if not path.is_file():
    fail(f"no power table {path}")
rows = {}
with path.open() as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        rows[row["window"]] = row
if set(rows) != {"load", "idle"}:
    fail(f"{path} holds windows {sorted(rows)}, not load and idle")

cells = {}
spares = {}
for window, row in rows.items():
    try:
        values = {key: float(row[key]) for key in ("sequential", "combinational", "clock", "macro",
                                                     "pad", "total", "vcd_pins", "unannotated", "spare")}
    except (KeyError, ValueError):
        fail(f"the {window} row of {path} is not understood")

    # Activity must come from the dump, not from the tool's defaults
    share = 100.0 * values["vcd_pins"] / max(values["vcd_pins"] + values["unannotated"], 1.0)
    if share < arguments.coverage:
        fail(f"only {share:.1f}% of the pins took their activity from the {window} dump")
    cells[window] = values["total"] - values["macro"] - values["pad"]
    spares[window] = values["spare"]

if cells["load"] <= 0.0:
    fail(f"standard-cell power of the load window is {cells['load']:.3e} W")
ratio = 100.0 * cells["idle"] / cells["load"]
figure = (f"idle {1e3 * cells['idle']:.2f} mW is {ratio:.1f}% of load {1e3 * cells['load']:.2f} mW "
          f"(limit {arguments.limit:g}%), standard cells at TT, {arguments.parasitics} parasitics"
          f"{', ideal clocks' if arguments.parasitics == 'estimate' else ''}, "
          f"{arguments.netlist}")
counts = spare_cells.tally(spare_cells.netlist_spares(arguments.netlist))
print(f"check-idle-power: {spare_cells.line(counts, with_area=False)}, idle {1e6 * spares['idle']:.2f} uW, "
      f"load {1e6 * spares['load']:.2f} uW, counted in the standard cells")
if ratio > arguments.limit:
    fail(figure)
print(f"check-idle-power: PASS {figure}")
