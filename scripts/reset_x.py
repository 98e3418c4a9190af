#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : verdict of the reset simulations from an unknown start
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=2, action="append", metavar=("NETLIST", "LOG"), required=True)
arguments = parser.parse_args()

SUMMARY = re.compile(r"^RESET SAMPLES (\d+) CREDITS (\d+) READY_NS (\S+) ERRORS (\d+)$", re.M)
VERDICT = re.compile(r"^RESET (PASS|FAIL)$", re.M)
ERROR = re.compile(r"^RESET ERROR (\S+) ns: (.*)$", re.M)

# ============================================================================
# Each run
# ============================================================================

results = []
failed = False
for netlist, log in arguments.run:
    path = pathlib.Path(log)
    text = path.read_text(errors="replace") if path.is_file() else ""
    summary = SUMMARY.findall(text)
    verdict = VERDICT.findall(text)
    if len(summary) != 1 or len(verdict) != 1:
        failed = True
        results.append(f"{netlist} gave no verdict (see {log})")
        continue
    samples, credits, ready_ns, errors = summary[0]
    if verdict[0] == "PASS" and int(errors) == 0:
        results.append(f"{netlist} clean in {samples} samples, {credits} credits, "
                       f"net_in_ready after {float(ready_ns):.1f} ns")
        continue
    failed = True
    first = ERROR.findall(text)
    signals = sorted({match.split()[0] for _, match in first})
    results.append(f"{netlist} {errors} of {samples} samples wrong ({', '.join(signals)}; "
                   f"first at {first[0][0] if first else '?'} ns: {first[0][1] if first else '?'})")

print(f"check-reset-x: {'FAIL' if failed else 'PASS'} " + "; ".join(results))
sys.exit(1 if failed else 0)
