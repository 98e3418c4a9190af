#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_cells.py : cell check of every netlist in one line
# ----------------------------------------------------------------------------

import pathlib
import re
import subprocess
import sys

netlists = sys.argv[1:]
check = pathlib.Path(__file__).resolve().parent / "check_cells.py"

missing = [netlist for netlist in netlists if not pathlib.Path(netlist).is_file()]
present = [netlist for netlist in netlists if netlist not in missing]

# ============================================================================
# One run over all netlists
# ============================================================================

output = ""
if present:
    result = subprocess.run([sys.executable, str(check), *present], capture_output=True, text=True)
    output = result.stdout + result.stderr

shares = {}
problems = [f"{netlist} missing" for netlist in missing]
for netlist in present:
    spares = re.search(rf"^{re.escape(netlist)}: top [^\n]*\n[^\n]*\n  (spare cells: [^\n]*)$", output, re.M)
    if spares:
        print(f"{pathlib.Path(netlist).name}: {spares.group(1)}")
    passed = re.search(rf"^PASS {re.escape(netlist)}: .*SLVT ([\d.]+)%", output, re.M)
    failed = re.search(rf"^FAIL {re.escape(netlist)}: (.*)$", output, re.M)
    if failed:
        problems.append(f"{netlist}: {failed.group(1)}")
    elif passed:
        shares[netlist] = passed.group(1)
    else:
        problems.append(f"{netlist}: no verdict from check_cells.py")

summary = ", ".join(f"{pathlib.Path(netlist).name} {share}%" for netlist, share in shares.items())
if problems or not netlists:
    print(f"check-netlists: FAIL {'; '.join(problems) or 'no netlist given'}"
          + (f" (SLVT {summary})" if summary else ""))
    sys.exit(1)
print(f"check-netlists: PASS {len(netlists)} netlists, no withdrawn cell, SLVT {summary}")
