#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : LEF and Liberty views against the RTL and flat timing
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TOP = "pme"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
KINDS = ("setup", "hold", "clock-to-output late", "clock-to-output early")
FORBIDDEN_SDC = ("source", "/opt/signoff", "-reference_pin", "set_driving_cell", "at_mean_arrival")


class ViewError(Exception):
    pass


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ViewError(f"no file {path}")
    return path.read_text()


# ============================================================================
# Ports of the RTL top
# ============================================================================

def rtl_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read(path), flags=re.S)
    header = re.search(rf"\bmodule\s+{TOP}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ViewError(f"{path}: no port list of module {TOP}")
    ports = {}
    direction = width = None
    for item in header.group(2).split(","):
        item = item.strip()
        declared = re.match(r"(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", item)
        if declared:
            direction = declared.group(1)
            width = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
            name = declared.group(4)
        elif re.fullmatch(r"\w+", item) and direction:
            name = item
        else:
            raise ViewError(f"{path}: cannot read the port '{item}'")
        ports[name] = (direction, width)
    return ports


def bits(ports):
    """Every bit of a port map, as {name or name[i]: direction}."""
    result = {}
    for name, (direction, width) in ports.items():
        if width is None:
            result[name] = direction
        else:
            low, high = sorted(width)
            for index in range(low, high + 1):
                result[f"{name}[{index}]"] = direction
    return result


# ============================================================================
# LEF pins
# ============================================================================

def lef_pins(path):
    text = read(path)
    if not re.search(rf"^MACRO\s+{TOP}\s*$", text, re.M):
        raise ViewError(f"{path}: no MACRO {TOP}")
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", text, re.M):
        raise ViewError(f"{path}: no SIZE")
    signals, supplies = {}, {}
    for block in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"USE\s+(\w+)\s*;", body)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
        if not direction or not use or not layers:
            raise ViewError(f"{path}: pin {name} lacks a direction, use or shape")
        if use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), layers)
        else:
            signals[name] = direction.group(1).lower()
    if not signals:
        raise ViewError(f"{path}: no signal pins")
    return signals, supplies


# ============================================================================
# Liberty pins
# ============================================================================

GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*);")


def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    stack, types, cell = [], {}, None
    for match in GROUP.finditer(text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
            if group["kind"] == "cell" and group["name"] == TOP:
                cell = group
        elif match.group(0) == "}":
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group["kind"] == "type":
                types[group["name"]] = group["attributes"]
        elif stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
    if stack:
        raise ViewError(f"{path}: unbalanced braces")
    if cell is None:
        raise ViewError(f"{path}: no cell {TOP}")

    pins = {}
    for group in cell["children"]:
        direction = group["attributes"].get("direction")
        if group["kind"] == "pin":
            pins[group["name"]] = direction
        elif group["kind"] == "bus":
            bus_type = types.get(group["attributes"].get("bus_type", ""))
            if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise ViewError(f"{path}: bus {group['name']} has no readable bus_type")
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            for index in range(low, high + 1):
                pins[f"{group['name']}[{index}]"] = direction
    if not pins or None in pins.values():
        raise ViewError(f"{path}: pins missing or without direction")
    return pins


def compare_pins(label, expected, found):
    """Differences between two {bit: direction} maps, one line each."""
    faults = []
    for name in sorted(set(expected) - set(found)):
        faults.append(f"{label} lacks port {name}")
    for name in sorted(set(found) - set(expected)):
        faults.append(f"{label} has pin {name}, which the RTL lacks")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            faults.append(f"{label} pin {name} is {found[name]}, the RTL port {expected[name]}")
    return faults


# ============================================================================
# Port slacks
# ============================================================================

def slack_table(path):
    rows, end = {}, None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 7:
            values = [None if value == "none" else float(value) for value in fields[3:]]
            rows[fields[1]] = (fields[2], values)
        elif fields[0] == "end" and len(fields) == 2:
            end = int(fields[1])
        else:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
    if end is None or end != len(rows):
        raise ViewError(f"{path}: incomplete, {len(rows)} ports against an end count of {end}")
    return rows


def compare_timing(corner, flat_path, model_path, limit):
    """Model less flat slack of each kind, and the faults, at one corner."""
    flat, model = slack_table(flat_path), slack_table(model_path)
    faults = [f"{corner}: port {name} only in the flat timing" for name in sorted(set(flat) - set(model))]
    faults += [f"{corner}: port {name} only in the model" for name in sorted(set(model) - set(flat))]
    differences = {kind: [] for kind in KINDS}
    untimed = []
    for name in sorted(set(flat) & set(model)):
        direction, flat_values = flat[name]
        model_values = model[name][1]
        if all(value is None for value in flat_values + model_values):
            untimed.append(name)
            continue
        for at, (flat_value, model_value) in enumerate(zip(flat_values, model_values)):
            kind = KINDS[at // 2 + (2 if direction == "output" else 0)]
            edge = ("rise", "fall")[at % 2]
            if flat_value is None or model_value is None:
                missing = "model" if model_value is None else "flat timing"
                faults.append(f"{corner}: {kind} of {name} ({edge}) has no path in the {missing}")
                continue
            difference = model_value - flat_value
            differences[kind].append((abs(difference), difference, name, edge))
            if abs(difference) > limit:
                faults.append(f"{corner}: {kind} of {name} ({edge}) differs by {difference:+.1f} ps, over {limit:g} ps")
    for kind, values in differences.items():
        if not values:
            faults.append(f"{corner}: no port has a {kind} in both timings")
    return differences, untimed, faults


# ============================================================================
# Main
# ============================================================================

def wrapper(arguments):
    ports = rtl_ports(arguments.rtl)
    lines = [f"module {TOP}_view ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {TOP} u_model ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"check-views: wrapper {arguments.out} with {len(ports)} ports")
    return []


def check(arguments):
    faults = []
    expected = bits(rtl_ports(arguments.rtl))

    if arguments.lef:
        signals, supplies = lef_pins(arguments.lef)
        faults += compare_pins(f"LEF {arguments.lef}", expected, signals)
        for name, use in SUPPLIES.items():
            if name not in supplies or supplies[name][0] != use:
                faults.append(f"LEF {arguments.lef} lacks the {use.lower()} pin {name}")
            elif supplies[name][1] != {SUPPLY_LAYER}:
                faults.append(f"LEF {arguments.lef} pin {name} lies on {' '.join(sorted(supplies[name][1]))}, not {SUPPLY_LAYER}")
        print(f"check-views: LEF {arguments.lef}, {len(signals)} signal pins, supplies {' '.join(sorted(supplies))}")

    for path in arguments.lib:
        pins = liberty_pins(path)
        faults += compare_pins(f"Liberty {path}", expected, pins)
        print(f"check-views: Liberty {path}, {len(pins)} pins")

    for path in arguments.sdc:
        text = read(path)
        for word in FORBIDDEN_SDC:
            if re.search(rf"(^|[\s\[]){re.escape(word)}\b", text, re.M):
                faults.append(f"SDC {path} holds '{word}'")

    if arguments.timing:
        print(f"{'corner':<7}{'kind':<23}{'ports':>6}{'worst (ps)':>12}  where")
    for corner, flat_path, model_path in arguments.timing:
        differences, untimed, corner_faults = compare_timing(corner, flat_path, model_path, arguments.limit)
        faults += corner_faults
        for kind, values in differences.items():
            if values:
                size, difference, name, edge = max(values)
                where = f"{name} {edge}, model {'optimistic' if difference > 0 else 'pessimistic'}"
                ports = len({value[2] for value in values})
                print(f"{corner:<7}{kind:<23}{ports:>6}{size:>12.2f}  {where}")
        if untimed:
            print(f"{corner:<7}untimed on both sides: {' '.join(untimed)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the block.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="netlist that holds the timing model as one instance")
    make.add_argument("--rtl", required=True)
    make.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="pins against the RTL, model slacks against flat ones")
    judge.add_argument("--rtl", required=True)
    judge.add_argument("--lef")
    judge.add_argument("--lib", nargs="*", default=[])
    judge.add_argument("--sdc", nargs="*", default=[])
    judge.add_argument("--timing", nargs=3, action="append", default=[], metavar=("CORNER", "FLAT", "MODEL"))
    judge.add_argument("--limit", type=float, default=5.0, help="largest difference, ps")
    arguments = parser.parse_args()

    try:
        faults = wrapper(arguments) if arguments.command == "wrapper" else check(arguments)
    except (ViewError, ValueError) as error:
        print(f"check-views: FAIL {error}")
        sys.exit(1)
    for fault in faults[:40]:
        print(f"check-views: FAIL {fault}")
    if len(faults) > 40:
        print(f"check-views: FAIL {len(faults) - 40} more faults")
    if faults:
        sys.exit(1)
    if arguments.command == "check":
        print(f"check-views: PASS {len(arguments.timing)} corners within {arguments.limit:g} ps")


if __name__ == "__main__":
    main()
