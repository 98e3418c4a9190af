#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : chain settings and verdict of the shift check
# ----------------------------------------------------------------------------

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

CHAINS = 9
INVERTING = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
prepare = commands.add_parser("prepare")
prepare.add_argument("--chains", required=True)
prepare.add_argument("--netlist", required=True)
prepare.add_argument("--bits", type=int, default=64)
prepare.add_argument("--out", required=True)
judge = commands.add_parser("judge")
judge.add_argument("--log", required=True)
judge.add_argument("--netlist", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"check-scan: FAIL {text}")
    sys.exit(1)


# ============================================================================
# Settings from the chain list
# ============================================================================

if arguments.command == "prepare":
    path = pathlib.Path(arguments.chains)
    if not path.is_file():
        fail(f"no chain list {path}")
    chains = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(row)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # Every flop in the list must be in the netlist under its own name
    netlist = pathlib.Path(arguments.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    instances = set(re.findall(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", netlist.read_text(), re.M))

    lines = [f"+bits={arguments.bits}"]
    for index in range(CHAINS):
        rows = sorted(chains[index], key=lambda row: int(row["position"]))
        positions = [int(row["position"]) for row in rows]
        if positions != list(range(len(rows))):
            fail(f"chain {index} of {path} has gaps in its positions")
        clocks = {row["clock"] for row in rows}
        if len(clocks) != 1 or not clocks <= {"clk", "net_clk"}:
            fail(f"chain {index} has clocks {sorted(clocks)}")
        if rows[0]["scan_in"] != f"scan_in[{index}]" or rows[0]["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} runs from {rows[0]['scan_in']} to {rows[0]['scan_out']}")
        absent = [row["instance"] for row in rows if row["instance"] not in instances]
        if absent:
            fail(f"chain {index}: {len(absent)} flops not in {netlist}, first {absent[0]}")

        # The list's cell may be an older size, so only the family is read
        for row in rows:
            if not INVERTING.match(row["cell"]):
                fail(f"chain {index}: {row['instance']} is a {row['cell']}, of unknown polarity")
        lines.append(f"+length{index}={len(rows)}")
        lines.append(f"+invert{index}={len(rows) % 2}")
        lines.append(f"+net{index}={int(clocks == {'net_clk'})}")

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    total = sum(len(rows) for rows in chains.values())
    print(f"scan chains: {total} flops in {CHAINS} chains, longest {max(len(r) for r in chains.values())}")
    spares = [sum(1 for row in chains[index] if spare_cells.group_of(row["instance"])) for index in range(CHAINS)]
    print(f"spare flops: {sum(spares)} of them, by chain {' '.join(str(count) for count in spares)}")
    sys.exit(0)

# ============================================================================
# Verdict from the simulation log
# ============================================================================

path = pathlib.Path(arguments.log)
if not path.is_file():
    fail(f"no simulation log {path}")
text = path.read_text(errors="replace")
rows = re.findall(r"^SCAN CHAIN (\d+) length (\d+) invert (\d) clock (\S+) checked (\d+) of (\d+) mismatches (\d+)$",
                  text, re.M)
verdicts = re.findall(r"^SCAN (PASS|FAIL) (\d+) of (\d+) chains$", text, re.M)
if len(rows) != CHAINS or len(verdicts) != 1:
    errors = re.findall(r"^(?:SCAN ERROR|.*[Ee]rror).*$", text, re.M)
    fail(f"the simulation gave no verdict ({errors[0].strip() if errors else 'see ' + str(path)})")

broken = []
shortest_checked = min(int(row[4]) for row in rows)
for index, length, invert, clock, checked, wanted, mismatches in rows:
    if int(mismatches) or int(checked) < int(wanted) or int(wanted) == 0:
        broken.append(f"chain {index} ({length} flops, {mismatches} of {checked} bits wrong)")
for line in re.findall(r"^SCAN MISMATCH .*$", text, re.M)[:3]:
    print(line)

flops = sum(int(row[1]) for row in rows)
spares = spare_cells.tally(spare_cells.netlist_spares(arguments.netlist))
print(f"check-scan: {spare_cells.line(spares, with_area=False)} in the netlist, "
      f"their flops among the {flops} shifted")
if verdicts[0][0] != "PASS" or broken:
    fail(f"{len(broken)} of {CHAINS} chains broken: {'; '.join(broken) or 'see ' + str(path)} "
         f"({arguments.netlist})")
print(f"check-scan: PASS {CHAINS} of {CHAINS} chains, {flops} flops, {shortest_checked} bits each "
      f"with the expected polarity ({arguments.netlist})")
