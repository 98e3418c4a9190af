#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# approved_cells.py : derives the approved ASAP7 Liberty files
# ----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys
from pathlib import Path

LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")

# Library families and their release tags
FAMILIES = {
    "AO":     ("211120", ".lib.gz"),
    "INVBUF": ("220122", ".lib.gz"),
    "OA":     ("211120", ".lib.gz"),
    "SEQ":    ("220123", ".lib"),
    "SIMPLE": ("211120", ".lib.gz"),
}
CORNERS  = ("SS", "TT", "FF")
FLAVOURS = ("LVT", "RVT", "SLVT")

# Withdrawn logic functions, by the cell name ahead of the drive strength
WITHDRAWN = re.compile(r"^(AOI333|OAI333|AOI33|OAI33|NAND4|NOR4|MAJI|MAJ|FA)x")

# Groups and attributes that mark a sequential cell
STATE_GROUPS     = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
STATE_ATTRIBUTES = {"clock_gating_integrated_cell"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{};]', re.S)
HEADER = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$")
ATTRIBUTE = re.compile(r"^[\s\\]*([A-Za-z_]\w*)\s*:\s*([^;\n]*)", re.M)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, start, end, groups, attributes):
        self.name = name
        self.start = start
        self.end = end
        self.sequential = bool(groups & STATE_GROUPS or set(attributes) & STATE_ATTRIBUTES)
        self.flop = bool(groups & {"ff", "ff_bank"})
        try:
            self.area = float(attributes.get("area", "").strip().strip('"'))
        except ValueError:
            self.area = None


def source_name(family, flavour, corner):
    tag, extension = FAMILIES[family]
    return f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{tag}{extension}"


def read_text(path):
    path = Path(path)
    data = gzip.decompress(path.read_bytes()) if path.suffix == ".gz" else path.read_bytes()
    return data.decode("utf-8")


def cells(text):
    """Yield a Cell for every cell group of the library."""
    depth = 0
    boundary = 0
    stack = []
    for token in TOKEN.finditer(text):
        mark = token.group()
        if mark.startswith('"'):
            continue
        if mark.startswith("/*"):
            boundary = token.end()
            continue
        segment = text[boundary:token.start()]

        # Attributes, some of which end at the line without a semicolon
        if mark == "{":
            header = HEADER.search(segment)
            if not header:
                raise LibertyError(f"group without a header at offset {token.start()}")
            before = segment[:header.start()]
        else:
            before = segment
        if stack:
            for name, value in ATTRIBUTE.findall(before):
                stack[-1]["attributes"].setdefault(name, value)

        if mark == "{":
            kind, argument = header.group(1), header.group(2).strip().strip('"')
            stack.append({"kind": kind, "name": argument, "start": boundary + header.start(),
                          "groups": set(), "attributes": {}})
            depth += 1
        elif mark == "}":
            if not stack:
                raise LibertyError(f"unbalanced brace at offset {token.start()}")
            group = stack.pop()
            depth -= 1
            if stack:
                stack[-1]["groups"].add(group["kind"])
            if group["kind"] == "cell" and depth == 1:
                yield Cell(group["name"], group["start"], token.end(),
                           group["groups"], group["attributes"])
        boundary = token.end()
    if stack:
        raise LibertyError("file ends inside a group")


def verdict(name, flavour, sequential):
    """The reason a cell is withdrawn, or None if it is approved."""
    base = name.split("_ASAP7_")[0]
    if WITHDRAWN.match(base):
        return "withdrawn function"
    if flavour == "SLVT" and sequential:
        return "SLVT sequential cell"
    return None


def derive(text, flavour):
    """Return the Liberty text without withdrawn cells, the kept cells and the removed names."""
    pieces = []
    kept = []
    removed = []
    last = 0
    for cell in cells(text):
        reason = verdict(cell.name, flavour, cell.sequential)
        if reason is None:
            kept.append(cell)
            continue
        removed.append((cell.name, reason))
        start, end = cell.start, cell.end
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip():
            line_start = start
        line_end = end + 1 if text[end:end + 1] == "\n" else end
        pieces.append(text[last:line_start])
        last = line_end
    pieces.append(text[last:])
    if not kept and not removed:
        raise LibertyError("no cell found")
    return "".join(pieces), kept, removed


def cell_lists(corner="TT", flavours=FLAVOURS):
    """Approved cells by name, and withdrawn cells with their reasons, at one corner."""
    approved = {}
    withdrawn = {}
    for flavour in flavours:
        for family in FAMILIES:
            path = LIB_DIR / source_name(family, flavour, corner)
            _, kept, removed = derive(read_text(path), flavour)
            approved.update((cell.name, cell) for cell in kept)
            withdrawn.update(removed)
    return approved, withdrawn


def main():
    parser = argparse.ArgumentParser(description="Write the approved ASAP7 Liberty files.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--flavours", nargs="+", default=list(FLAVOURS), choices=FLAVOURS)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    report = []
    for corner in arguments.corners:
        for flavour in arguments.flavours:
            for family in FAMILIES:
                source = LIB_DIR / source_name(family, flavour, corner)
                try:
                    text, kept, removed = derive(read_text(source), flavour)
                except (OSError, UnicodeDecodeError, LibertyError) as error:
                    print(f"approved_cells: {source}: {error}", file=sys.stderr)
                    return 1
                for name, reason in removed:
                    report.append(f"{corner:3} {name:32} {reason}")
                target = arguments.out / source.name.removesuffix(".gz")
                print(f"{target.name:48} kept {len(kept):3}  removed {len(removed):2}")

                # A library left without cells is not written
                if kept:
                    note = (f"/* Derived by scripts/approved_cells.py from {source.name}: "
                            f"{len(removed)} withdrawn cells removed. */\n")
                    target.write_text(note + text)
                else:
                    target.unlink(missing_ok=True)

    # Removed cells
    (arguments.out / "removed.txt").write_text("\n".join(report) + "\n")
    print("\n".join(line for line in report if line.startswith(arguments.corners[0])))
    print(f"approved_cells: {len(report)} cells removed over {len(arguments.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
