#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py : pin tables by edge from a DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("south", "north", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--bits", action="store_true", help="one line per pin instead of tables")
arguments = parser.parse_args()


# ============================================================================
# Reading
# ============================================================================

def read_pins(path):
    units, die, statements = 1000, None, []
    with open(path) as stream:
        inside, text = False, ""
        for line in stream:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS"):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
            while ";" in text:
                statement, text = text.split(";", 1)
                if statement.strip().startswith("-"):
                    statements.append(statement)
    if die is None or not statements:
        sys.exit(f"pin_table: no DIEAREA or PINS in {path}")

    pins = []
    for statement in statements:
        words = statement.split()
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        location = LOCATION.search(statement)
        if location is None:
            continue
        x, y, orient = int(location.group(1)), int(location.group(2)), location.group(3)
        if orient != "N":
            sys.exit(f"pin_table: {words[1]} is placed {orient}, only N is read")
        shapes = []
        for layer, x0, y0, x1, y1 in SHAPE.findall(statement):
            shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        pins.append({
            "name": words[1],
            "direction": DIRECTIONS.get(direction.group(1) if direction else "", "?"),
            "supply": "SPECIAL" in words,
            "shapes": shapes,
        })
    return units, die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    touches = {"south": y0 <= die[1], "north": y1 >= die[3], "west": x0 <= die[0], "east": x1 >= die[2]}
    found = [edge for edge in EDGES if touches[edge]]
    return found[0] if len(found) == 1 else None


def along(shape, edge, die):
    _, x0, y0, x1, y1 = shape
    return (x0 + x1) / 2 - die[0] if edge in ("south", "north") else (y0 + y1) / 2 - die[1]


# ============================================================================
# Tables
# ============================================================================

def rst_table(caption, header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: "   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    lines = [f".. table:: {caption}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def microns(value, units):
    return f"{value / units:.3f}"


units, die, pins = read_pins(arguments.def_file)

signal_groups = defaultdict(list)
supply_rows = []
for pin in pins:
    if pin["supply"]:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 - die[0] for shape in pin["shapes"])
        widths = {shape[3] - shape[1] for shape in pin["shapes"]}
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        supply_rows.append([
            pin["name"], "/".join(layers), "/".join(microns(width, units) for width in sorted(widths)),
            str(len(centres)), microns(centres[0], units), microns(centres[-1], units),
            "/".join(microns(step, units) for step in sorted(steps)) or "-",
        ])
        continue
    shape = pin["shapes"][0]
    edge = edge_of(shape, die)
    if edge is None:
        sys.exit(f"pin_table: {pin['name']} is on no single die edge")
    match = BIT.match(pin["name"])
    base = match.group(1) if match else pin["name"]
    signal_groups[(edge, base)].append((int(match.group(2)) if match else None, along(shape, edge, die),
                                        shape[0], pin["direction"], pin["name"]))

if arguments.bits:
    for (edge, base), bits in sorted(signal_groups.items()):
        for index, position, layer, direction, name in sorted(bits, key=lambda bit: bit[1]):
            print(f"{edge}\t{name}\t{direction}\t{layer}\t{microns(position, units)}")
    sys.exit(0)

# Buses as one row, with the pitch only where the bits are evenly spaced in index order
for edge in EDGES:
    rows = []
    for (group_edge, base), bits in signal_groups.items():
        if group_edge != edge:
            continue
        bits.sort(key=lambda bit: bit[0] if bit[0] is not None else 0)
        positions = [bit[1] for bit in bits]
        steps = {round(b - a) for a, b in zip(positions, positions[1:])}
        pitch = microns(abs(steps.pop()), units) if len(steps) == 1 else "-"
        indices = [bit[0] for bit in bits]
        name = base if indices == [None] else f"{base}[{max(indices)}:{min(indices)}]"
        low, high = min(positions), max(positions)
        rows.append((low, [name, "/".join(sorted({bit[3] for bit in bits})), str(len(bits)),
                           "/".join(sorted({bit[2] for bit in bits})),
                           microns(low, units), microns(high, units), pitch]))
    if not rows:
        continue
    rows.sort(key=lambda row: row[0])
    header = ["Pin", "Dir", "Bits", "Layer", "From (um)", "To (um)", "Pitch (um)"]
    cells = [row[1] for row in rows]
    if all(row[-1] == "-" for row in cells):
        header, cells = header[:-1], [row[:-1] for row in cells]
    print(rst_table(f"Pins on the {edge} edge", header, cells))

print(rst_table("Supply pins",
                ["Net", "Layer", "Width (um)", "Straps", "First (um)", "Last (um)", "Pitch (um)"],
                supply_rows))
