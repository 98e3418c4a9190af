#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_kinds.py : cells and area of a netlist by unit and kind
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import approved_cells  # noqa: E402
import check_cells  # noqa: E402

# Kinds by cell name, first match wins
KINDS = [
    ("flop",       r"^(DFF|SDF)"),
    ("clock gate", r"^ICG"),
    ("latch",      r"^(DHL|DLL)"),
    ("buffer",     r"^(BUF|HB|CKINV|INV)"),
    ("xor",        r"^(XOR|XNOR)"),
    ("half adder", r"^HA"),
    ("and-or",     r"^(A2O|O2A|AOI|OAI|AO|OA)\d"),
    ("nand-nor",   r"^(NAND|NOR)"),
    ("and-or2",    r"^(AND|OR)\d"),
    ("tie",        r"^TIE"),
]


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a netlist by unit and kind.")
    parser.add_argument("--prefix", action="append", default=[],
                        help="NAME=PATTERN: also count instances whose path matches PATTERN")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files for areas (default: the installed TT view)")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    approved, _ = approved_cells.cell_lists("TT")
    for name in arguments.libs:
        for cell in approved_cells.cells(approved_cells.read_text(name)):
            if cell.name in approved:
                approved[cell.name] = cell
    modules = check_cells.read_verilog(arguments.netlist)
    top = check_cells.top_module(modules, arguments.netlist)
    kinds = [kind for kind, _ in KINDS] + ["other"]
    patterns = [item.split("=", 1) for item in arguments.prefix]

    # Flatten with instance paths, by unit (first level)
    counts = {}
    areas = {}
    unknown = set()

    def visit(module, path, unit):
        for cell, instance in modules[module]:
            full = f"{path}/{instance}" if path else instance
            if cell in modules:
                visit(cell, full, unit or instance)
                continue
            if check_cells.PHYSICAL.match(cell) or cell not in approved:
                if cell not in approved and not check_cells.PHYSICAL.match(cell):
                    unknown.add(cell)
                continue
            rows = [unit or "(top)"] + [name for name, pattern in patterns if re.search(pattern, full)]
            for row in rows:
                counts.setdefault(row, Counter())[kind_of(cell)] += 1
                areas.setdefault(row, Counter())[kind_of(cell)] += approved[cell].area or 0.0

    visit(top, "", "")
    macro_cells = {cell for cell in unknown if cell.startswith("fakeram")}
    if unknown - macro_cells:
        sys.exit(f"cell_kinds: cells without Liberty: {' '.join(sorted(unknown - macro_cells))}")

    header = f"{'Unit':28}" + "".join(f"{kind:>11}" for kind in kinds) + f"{'total':>9}"
    for title, table, form in (("cells", counts, "{:11d}"), ("area um2", areas, "{:11.1f}")):
        print(f"{arguments.netlist}: {title} by unit and kind")
        print(header)
        total = Counter()
        for row in sorted(table, key=lambda name: (name in dict(patterns), name)):
            if row not in dict(patterns):
                total.update(table[row])
            line = f"{row:28}" + "".join(form.format(table[row][kind]) for kind in kinds)
            print(line + form.format(sum(table[row].values()))[2:].rjust(9))
        print(f"{'total':28}" + "".join(form.format(total[kind]) for kind in kinds)
              + form.format(sum(total.values()))[2:].rjust(9))
        print()


if __name__ == "__main__":
    main()
