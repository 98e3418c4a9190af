#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trial_table.py : product trial tables from gatesyn and OpenSTA reports
# ----------------------------------------------------------------------------
import argparse
import csv
import re
from fnmatch import fnmatchcase as fnmatch
from pathlib import Path

KINDS = ["flop", "clock_gate", "xor_xnor", "aoi_oai", "ao_oa", "nand_nor", "and_or",
         "inv_buf", "adder", "tie", "other"]


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)
    rules = [
        (r"^(DFF|SDF|DHL|DLL)", "flop"),
        (r"^ICG", "clock_gate"),
        (r"^X(N)?OR2", "xor_xnor"),
        (r"^(AOI|OAI|A2O1A1I|A2O1A1O1I|O2A1O1I)", "aoi_oai"),
        (r"^(AO|OA)\d", "ao_oa"),
        (r"^(NAND|NOR)", "nand_nor"),
        (r"^(AND|OR)\d", "and_or"),
        (r"^(INV|BUF|HB|CKINV)", "inv_buf"),
        (r"^(HA|FA|MAJ)", "adder"),
        (r"^TIE", "tie"),
    ]
    for pattern, kind in rules:
        if re.match(pattern, base):
            return kind
    return "other"


def cell_usage(path):
    usage = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\S+)\s*$", line)
        if match:
            usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    return usage


def instance_cells(netlist):
    cells = {}
    for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\S+)\s+(\\\S+|\S+)\s*\(", netlist.read_text(), re.M):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def operand_instances(record):
    names = []
    for line in record.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 3:
            continue
        if fields[0].startswith("operand_") and fields[1] == "kept":
            names.append(fields[2])
    return names


def worst_path(path):
    """Arrival and slack of the first path in a gatesyn or OpenSTA report."""
    text = path.read_text() if path.exists() else ""
    arrival = re.search(r"^\s*([-\d.]+)\s+arrival at", text, re.M) \
        or re.search(r"^\s*-([-\d.]+)\s+data arrival time", text, re.M)
    slack = re.search(r"^\s*([-\d.]+)\s+slack", text, re.M)
    return (float(arrival.group(1)) if arrival else None,
            float(slack.group(1)) if slack else None)


def estimate_slack(log):
    text = log.read_text()
    match = re.search(r"FLOW-040\].*?(met with|missed by) ([\d.]+) ps", text)
    if not match:
        return None
    value = float(match.group(2))
    return value if match.group(1) == "met with" else -value


def estimate_stages(path, patterns):
    """Least slack by stage among the register paths that report_estimate lists."""
    slacks = [None, None]
    text = path.read_text()
    for match in re.finditer(r"^Path from (\S+) to (\S+):.*slack ([-\d.]+)", text, re.M):
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        for stage, (first, last) in enumerate(patterns):
            if fnmatch(start.rsplit("/", 1)[0], first) and fnmatch(end.rsplit("/", 1)[0], last):
                if slacks[stage] is None or slack < slacks[stage]:
                    slacks[stage] = slack
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--tool", default="")
    parser.add_argument("--table", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--stages", required=True,
                        help="RUN=OPERAND,STAGE1,RESULT patterns, one word per run")
    args = parser.parse_args()

    stage_patterns = {}
    for word in args.stages.split():
        run, cells = word.split("=", 1)
        stage_patterns[run] = cells.split(",")

    table_rows = []
    kind_rows = []
    for run in args.order.split():
        folder = Path(args.runs) / run
        product, form = run.split("_", 1)
        usage = cell_usage(folder / "cell_usage.rpt")
        netlist = next(folder.glob("*_trial.v"))
        cells_of = instance_cells(netlist)

        # Operand registers are counted, then taken off
        operand_cells = {}
        for name in operand_instances(folder / "registers.tsv"):
            cell = cells_of[name]
            operand_cells[cell] = operand_cells.get(cell, 0) + 1
        operand_count = sum(operand_cells.values())
        operand_area = sum(count * usage[cell][1] / usage[cell][0] for cell, count in operand_cells.items())

        kinds = dict.fromkeys(KINDS, 0)
        vt_counts = {"L": 0, "R": 0, "SL": 0}
        area = 0.0
        for cell, (count, cell_area) in usage.items():
            count -= operand_cells.get(cell, 0)
            kinds[cell_kind(cell)] += count
            vt_counts[cell.rsplit("_", 1)[1]] += count
            area += cell_area
        area -= operand_area
        total = sum(kinds.values())

        stage1 = worst_path(folder / "stage1.rpt")
        stage2 = worst_path(folder / "stage2.rpt")
        stage1_bare = worst_path(folder / "stage1_no_wires.rpt")
        stage2_bare = worst_path(folder / "stage2_no_wires.rpt")
        sta1 = worst_path(folder / "sta_stage1.rpt")
        sta2 = worst_path(folder / "sta_stage2.rpt")

        operand, stored, result = stage_patterns[run]
        estimate = estimate_stages(folder / "estimate.rpt", [(operand, stored), (stored, result)])

        table_rows.append({
            "product": product.upper(),
            "form": form,
            "cells": total,
            "flops": kinds["flop"],
            "clock_gates": kinds["clock_gate"],
            "area_um2": f"{area:.3f}",
            "stage1_arrival_ps": stage1[0],
            "stage1_slack_ps": stage1[1],
            "stage2_arrival_ps": stage2[0],
            "stage2_slack_ps": stage2[1],
            "other_cells": total - kinds["flop"] - kinds["clock_gate"],
            "operand_flops": operand_count,
            "operand_area_um2": f"{operand_area:.3f}",
            "estimate_slack_ps": estimate_slack(folder / "synth.log"),
            "estimate_stage1_slack_ps": estimate[0],
            "estimate_stage2_slack_ps": estimate[1],
            "stage1_slack_no_wires_ps": stage1_bare[1],
            "stage2_slack_no_wires_ps": stage2_bare[1],
            "sta_stage1_slack_ps": sta1[1],
            "sta_stage2_slack_ps": sta2[1],
            "slvt_share": f"{vt_counts['SL'] / total:.3f}",
            "tool": args.tool,
        })
        kind_rows.append({"product": product.upper(), "form": form, **kinds, "total": total})

    with open(args.table, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(table_rows[0]))
        writer.writeheader()
        writer.writerows(table_rows)
    with open(args.kinds, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(kind_rows[0]))
        writer.writeheader()
        writer.writerows(kind_rows)


if __name__ == "__main__":
    main()
