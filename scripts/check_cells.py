#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cells.py : withdrawn cells and SLVT share of a netlist
# ----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import approved_cells  # noqa: E402
import spare_cells  # noqa: E402

SLVT_LIMIT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
ASAP7 = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DEFAULT_MACRO_LIBS = [approved_cells.LIB_DIR / "fakeram_256x64.lib",
                      approved_cells.LIB_DIR / "fakeram_256x128.lib"]

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
                "genvar", "integer", "timeunit", "timeprecision"}

VERILOG_TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_$][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<mark>[()\[\]{};,.:#=?+\-*/~&|^!<>@'])
""", re.X)


class ParseError(Exception):
    pass


# ============================================================================
# Netlist readers
# ============================================================================

def read_source(path):
    data = Path(path).read_bytes()
    if path.endswith(".gz"):
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="strict")


def verilog_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            tokens.append(match.group())
        position = match.end()
    return tokens


def skip_group(tokens, index, path):
    """Index after the bracketed group that starts at tokens[index]."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] in pairs:
            depth += 1
        elif tokens[position] in pairs.values():
            depth -= 1
            if depth == 0:
                return position + 1
    raise ParseError(f"{path}: unbalanced brackets")


def read_verilog(path):
    """Modules as {name: [(cell type, instance name)]}."""
    tokens = verilog_tokens(read_source(path), path)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise ParseError(f"{path}: expected 'module', found {tokens[index]!r}")
        name = tokens[index + 1]
        index += 2
        while index < len(tokens) and tokens[index] != ";":
            index = skip_group(tokens, index, path) if tokens[index] in "([{" else index + 1
        index += 1
        instances = []
        while True:
            if index >= len(tokens):
                raise ParseError(f"{path}: module {name} has no endmodule")
            head = tokens[index]
            if head == "endmodule":
                index += 1
                break
            end = index
            while end < len(tokens) and tokens[end] != ";":
                end = skip_group(tokens, end, path) if tokens[end] in "([{" else end + 1
            statement = tokens[index:end]
            index = end + 1
            if head in DECLARATIONS:
                continue
            instances.append(instance_of(statement, name, path))
        if name in modules:
            raise ParseError(f"{path}: module {name} is defined twice")
        modules[name] = instances
    if not modules:
        raise ParseError(f"{path}: no module found")
    return modules


def instance_of(statement, module, path):
    """(cell type, instance name) of one instantiation statement."""
    text = " ".join(statement)
    if len(statement) < 4 or not re.match(r"^[A-Za-z_\\]", statement[0]):
        raise ParseError(f"{path}: module {module}: cannot read {text[:60]!r}")
    position = 1
    if statement[position] == "#":
        position = skip_group(statement, position + 1, path)
    if position >= len(statement) or not re.match(r"^[A-Za-z_\\]", statement[position]):
        raise ParseError(f"{path}: module {module}: cannot read {text[:60]!r}")
    name = statement[position]
    position += 1
    if position < len(statement) and statement[position] == "[":
        position = skip_group(statement, position, path)
    if position >= len(statement) or statement[position] != "(" \
            or skip_group(statement, position, path) != len(statement):
        raise ParseError(f"{path}: module {module}: cannot read {text[:60]!r}")
    return statement[0].lstrip("\\"), name.lstrip("\\")


def read_def(path):
    """The placed components as one flat module."""
    text = read_source(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise ParseError(f"{path}: no DESIGN or COMPONENTS section")
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    instances = []
    for entry in entries:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ParseError(f"{path}: cannot read component {entry[:60]!r}")
        instances.append((fields[2], fields[1].replace("\\", "")))
    if len(instances) != int(section.group(1)):
        raise ParseError(f"{path}: COMPONENTS says {section.group(1)}, found {len(instances)}")
    return {design.group(1): instances}


def top_module(modules, path, top=None):
    if top:
        if top not in modules:
            raise ParseError(f"{path}: no module {top}")
        return top
    used = {cell for instances in modules.values() for cell, _ in instances}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise ParseError(f"{path}: {len(roots)} top modules ({' '.join(roots[:5])}); name one with --top")
    return roots[0]


# ============================================================================
# Classification
# ============================================================================

class Tally:
    def __init__(self):
        self.cells = Counter()
        self.physical = 0
        self.macros = 0
        self.macro_area = 0.0

    def add(self, other):
        self.cells.update(other.cells)
        self.physical += other.physical
        self.macros += other.macros
        self.macro_area += other.macro_area

    def place(self, cell, macros):
        """Count one leaf cell; False if it is a standard cell."""
        if PHYSICAL.match(cell):
            self.physical += 1
        elif cell in macros:
            self.macros += 1
            self.macro_area += macros[cell]
        else:
            self.cells[cell] += 1
            return False
        return True


def flavour(cell):
    return cell.rsplit("_", 1)[1]


def tally_modules(modules, top, approved, macros, problems):
    """Flattened tallies of every module below top, and the instance tree."""
    tallies = {}

    def visit(name, trail):
        if name in tallies:
            return tallies[name]
        if name in trail:
            raise ParseError(f"module {name} instantiates itself")
        tally = Tally()
        for cell, instance in modules[name]:
            if cell in modules:
                tally.add(visit(cell, trail | {name}))
            elif not tally.place(cell, macros) and cell not in approved:
                problems.setdefault(cell, [instance])
        tallies[name] = tally
        return tally

    visit(top, frozenset())
    return tallies


def summary(tally, approved, macros):
    count = sum(tally.cells.values())
    flops = sum(number for cell, number in tally.cells.items()
                if cell in approved and approved[cell].flop)
    area = sum(number * (approved[cell].area or 0.0) for cell, number in tally.cells.items()
               if cell in approved)
    slvt = sum(number for cell, number in tally.cells.items() if cell.endswith("_SL"))
    return count, flops, area, slvt


# ============================================================================
# Reports
# ============================================================================

def unit_report(modules, top, tallies, approved, macros):
    rows = [f"{'Instance':34} {'Module':24} {'Cells':>8} {'Flops':>7} {'Macros':>6} "
            f"{'Area um2':>10} {'SLVT %':>6}", "-" * 101]

    def row(label, module, tally):
        count, flops, area, slvt = summary(tally, approved, macros)
        share = 100.0 * slvt / count if count else 0.0
        rows.append(f"{label:34} {module:24} {count:8} {flops:7} {tally.macros:6} "
                    f"{area + tally.macro_area:10.1f} {share:6.1f}")

    def walk(module, depth):
        own = Tally()
        children = []
        for cell, instance in modules[module]:
            if cell in modules:
                children.append((instance, cell))
            else:
                own.place(cell, macros)
        for instance, cell in sorted(children):
            row("  " * depth + instance, cell, tallies[cell])
            if depth < 2:
                walk(cell, depth + 1)
        if children and (own.cells or own.macros):
            row("  " * depth + "(own cells)", module, own)

    walk(top, 0)
    rows.append("-" * 101)
    row("total", top, tallies[top])
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Check a netlist against the approved cell list.")
    parser.add_argument("netlists", nargs="+", help="Verilog (.v) or DEF (.def), plain or .gz")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--units", action="store_true", help="also count cells by unit")
    parser.add_argument("--libs", nargs="*", default=[],
                        help="Liberty files for areas (default: the installed TT view)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    # Cell lists, by the same derivation as the approved Liberty files
    approved, withdrawn = approved_cells.cell_lists("TT")
    macros = {}
    macro_files = [Path(name) for name in arguments.libs if Path(name).name.startswith("fakeram")]
    for path in macro_files or DEFAULT_MACRO_LIBS:
        for cell in approved_cells.cells(approved_cells.read_text(path)):
            macros[cell.name] = cell.area or 0.0
    for name in arguments.libs:
        if Path(name).name.startswith("fakeram"):
            continue
        for cell in approved_cells.cells(approved_cells.read_text(name)):
            if cell.name in approved:
                approved[cell.name] = cell

    failed = False
    for path in arguments.netlists:
        try:
            modules = read_def(path) if re.search(r"\.def(\.gz)?$", path) else read_verilog(path)
            top = top_module(modules, path, arguments.top)
            problems = {}
            tallies = tally_modules(modules, top, approved, macros, problems)
        except (OSError, UnicodeDecodeError, ParseError) as error:
            print(f"FAIL {path}: {str(error).removeprefix(path + ': ')}")
            failed = True
            continue

        tally = tallies[top]
        count, flops, area, slvt = summary(tally, approved, macros)
        flavours = Counter()
        for cell, number in tally.cells.items():
            flavours[flavour(cell)] += number
        share = 100.0 * slvt / count if count else 0.0

        print(f"{path}: top {top}")
        print(f"  standard cells {count}, flops {flops}, area {area:.1f} um2, "
              f"macros {tally.macros}, tap/fill/decap {tally.physical} (not counted)")
        areas = {cell: approved[cell].area or 0.0 for cell, _ in modules[top] if cell in approved}
        spares = spare_cells.tally(((name, cell) for cell, name in modules[top]), areas)
        print(f"  {spare_cells.line(spares)}" + (" (counted above)" if spares[1] else ""))
        print("  flavours " + ", ".join(f"{name} {number} ({100.0 * number / max(count, 1):.1f}%)"
                                        for name, number in sorted(flavours.items())))

        verdicts = []
        for cell, instances in sorted(problems.items()):
            if cell in withdrawn:
                verdicts.append(f"withdrawn cell {cell} ({withdrawn[cell]}), e.g. {instances[0]}")
            elif ASAP7.search(cell):
                verdicts.append(f"cell {cell} is not in the approved list, e.g. {instances[0]}")
            else:
                verdicts.append(f"unknown cell {cell}, e.g. {instances[0]}")
        if count == 0:
            verdicts.append("no standard cell found")
        if share > arguments.limit:
            verdicts.append(f"SLVT share {share:.1f}% is over {arguments.limit:g}%")

        if arguments.units and len(modules) > 1:
            print(unit_report(modules, top, tallies, approved, macros))

        for verdict in verdicts:
            print(f"FAIL {path}: {verdict}")
        if verdicts:
            failed = True
        else:
            print(f"PASS {path}: no withdrawn cell, SLVT {share:.1f}% (limit {arguments.limit:g}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
