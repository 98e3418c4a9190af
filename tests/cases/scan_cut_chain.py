#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cut_chain.py : netlist with scan chain 3 cut midway
# ----------------------------------------------------------------------------
# expect: check-scan: FAIL 1 of 9 chains broken: chain 3 \(

import csv
import re
import sys

netlist, chain_list, out = sys.argv[1:4]

with open(chain_list) as stream:
    rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["chain"] == "3"]
victim = sorted(rows, key=lambda row: int(row["position"]))[len(rows) // 2]["instance"]

# The scan input of the middle flop is tied low
text = open(netlist).read()
pattern = re.compile(r"(^\s*SDF\w+\s+\\?" + re.escape(victim) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.M | re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"scan_cut_chain: {victim} has no SI connection in {netlist}")
open(out, "w").write(text)
print(f"scan_cut_chain: SI of {victim} tied low")
