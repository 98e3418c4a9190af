#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vcd_pins.py : adds cell pins to a net-level value dump
# ----------------------------------------------------------------------------

# The power tool annotates pins, not nets. Each pin is declared in a scope
# of its instance under the identifier code of its net, so the value
# changes stay as they are and only the header is written anew. Instance
# names go in unescaped, as the design read from DEF holds them, because
# the tool matches no escaped name there.

import argparse
import pathlib
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", default="pme_tb.dut")
parser.add_argument("--vcd", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"vcd_pins: {text}")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Netlist
# ============================================================================

text = pathlib.Path(arguments.netlist).read_text()
modules = re.findall(r"^\s*module\s", text, re.M)
if len(modules) != 1:
    fail(f"{arguments.netlist} holds {len(modules)} modules, and only a flat netlist can be mapped")

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
instances = []
for cell, name, body in instance_pattern.findall(text):
    if cell in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    pins = [(pin, plain(net)) for pin, net in pin_pattern.findall(body)]
    instances.append((plain(name), pins))
if len(instances) < 1000:
    fail(f"only {len(instances)} instances read from {arguments.netlist}")

# ============================================================================
# Header of the dump
# ============================================================================

source = open(arguments.vcd, "rb")
header = []
for line in source:
    header.append(line.decode())
    if "$enddefinitions" in line.decode():
        break
else:
    fail(f"{arguments.vcd} has no end of definitions")

timescale = re.search(r"\$timescale\s+(.*?)\s*\$end", "".join(header), re.S)
if not timescale:
    fail(f"{arguments.vcd} has no timescale")

wanted = arguments.scope.split(".")
path = []
codes = {}
declarations = []
for line in header:
    words = line.split()
    if words[:1] == ["$scope"]:
        path.append(words[2])
    elif words[:1] == ["$upscope"]:
        path.pop()
    elif words[:1] == ["$var"] and path == wanted:
        width, code, name = int(words[2]), words[3], words[4]
        declarations.append(line.strip())
        if width == 1:
            codes[plain(name)] = code
if not codes:
    fail(f"no one-bit nets under {arguments.scope} in {arguments.vcd}")

# ============================================================================
# New header and the value changes
# ============================================================================

mapped = 0
unmapped = 0
with open(arguments.out, "wb") as out:
    lines = [f"$timescale {timescale.group(1)} $end"]
    lines += [f"$scope module {part} $end" for part in wanted]
    lines += declarations
    for name, pins in instances:
        found = [(pin, codes[net]) for pin, net in pins if net in codes]
        unmapped += len(pins) - len(found)
        if not found:
            continue
        mapped += len(found)
        lines.append(f"$scope module {name} $end")
        lines += [f"$var wire 1 {code} {pin} $end" for pin, code in found]
        lines.append("$upscope $end")
    lines += ["$upscope $end"] * len(wanted)
    lines.append("$enddefinitions $end")
    out.write(("\n".join(lines) + "\n").encode())
    shutil.copyfileobj(source, out, 64 << 20)
source.close()

print(f"vcd_pins: {mapped} pins of {len(instances)} instances on dumped nets, {unmapped} not, "
      f"{arguments.out}")
