#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : file list of cell models for netlist simulation
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--models", default="/opt/orfs/flow/platforms/asap7/verilog/stdcell")
parser.add_argument("--extra", nargs="*", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# ============================================================================
# Kit models
# ============================================================================

# The kit models RVT only. The platform's dff.v and empty.v are left out,
# because the first redefines cells of the SEQ file and the second holds
# RVT fill cells only.
model_files = sorted(pathlib.Path(arguments.models).glob("asap7sc7p5t_*_RVT_TT_*.v"))
if not model_files:
    sys.exit(f"cell_models: no cell models in {arguments.models}")

ports = {}
for path in model_files:
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, port_list, body = match.groups()
        directions = {}
        for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        ports[name] = [(port.strip(), directions.get(port.strip())) for port in port_list.split(",")]

# ============================================================================
# Cells of the netlists
# ============================================================================

cell_pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
used = set()
for netlist in arguments.netlists:
    path = pathlib.Path(netlist)
    if not path.is_file():
        sys.exit(f"cell_models: no netlist {netlist}")
    used.update(cell_pattern.findall(path.read_text()))

# ============================================================================
# Other thresholds
# ============================================================================

# LVT and SLVT cells have the function of their RVT twin, so each is a thin
# module around the RVT model. Fill, tap and decap cells have no function
# and no ports, and become empty modules in every flavour.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
wrappers = []
missing = []
for cell in sorted(used):
    if physical.match(cell):
        wrappers.append(f"module {cell};\nendmodule")
        continue
    base, flavor = cell.rsplit("_", 1)
    twin = f"{base}_R"
    if twin not in ports:
        missing.append(cell)
        continue
    if flavor == "R":
        continue
    if any(direction is None for _, direction in ports[twin]):
        sys.exit(f"cell_models: ports of {twin} not understood")
    names = [port for port, _ in ports[twin]]
    lines = [f"module {cell} ({', '.join(names)});"]
    for port, direction in ports[twin]:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port in names)
    lines.append(f"  {twin} rvt ({connections});")
    lines.append("endmodule")
    wrappers.append("\n".join(lines))

if missing:
    sys.exit(f"cell_models: no model for {len(missing)} cells: {' '.join(missing[:10])}")

wrapper_file = out / "cell_flavors.v"
wrapper_file.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(wrappers) + "\n")

# ============================================================================
# File list
# ============================================================================

files = [str(path) for path in model_files] + [str(wrapper_file)]
files += [str(pathlib.Path(extra).resolve()) for extra in arguments.extra]
(out / "cells.f").write_text("\n".join(files) + "\n")
print(f"cell models: {len(used)} cells, {len(wrappers)} wrappers and empty cells, {out / 'cells.f'}")
