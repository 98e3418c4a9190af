#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_limits.py : slew, capacitance and fanout violators of a routed layout
# ----------------------------------------------------------------------------
# Reads the limit reports that the layout writes for each mode after its
# last extraction (report_check_types -violators) and fails on any violator,
# on a missing file and on any line it cannot parse. Lines that open with
# '#' are comments, which only the bad-input cases carry.
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_cells  # noqa: E402

SECTIONS = {"max slew", "max capacitance", "max fanout"}
HEADER = re.compile(r"^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$")
RULE = re.compile(r"^-+$")
ROW = re.compile(r"^(?P<pin>\S+)\s+(?P<limit>-?[\d.]+)\s+(?P<value>-?[\d.]+)\s+"
                 r"(?P<slack>-?[\d.]+)\s+\((?P<state>VIOLATED|MET)\)$")


def read_report(path):
    """Returns the violators of one report as (section, pin, value, limit)."""
    violators = []
    section = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#") or RULE.match(line):
            continue
        if line in SECTIONS:
            section = line
            continue
        if HEADER.match(line):
            if section is None:
                raise ValueError(f"{path}:{number}: table without a section: {raw}")
            continue
        match = ROW.match(line)
        if not match or section is None:
            raise ValueError(f"{path}:{number}: unparsed line: {raw}")
        if match["state"] == "VIOLATED":
            violators.append((section, match["pin"], match["value"], match["limit"]))
    return violators


def main():
    parser = argparse.ArgumentParser(
        description="Fail on any slew, capacitance or fanout violator of the routed layout.")
    parser.add_argument("reports", nargs="+", help="MODE=REPORT")
    args = parser.parse_args()

    failed = False
    for item in args.reports:
        mode, _, name = item.partition("=")
        if not name:
            print(f"check-limits: FAIL argument {item} is not MODE=REPORT")
            failed = True
            continue
        path = Path(name)
        if not path.is_file():
            print(f"check-limits: FAIL {mode}: report {path} is missing")
            failed = True
            continue
        try:
            violators = read_report(path)
        except ValueError as error:
            print(f"check-limits: FAIL {mode}: {error}")
            failed = True
            continue
        spares = [pin for _, pin, _, _ in violators if spare_cells.group_of(pin)]
        print(f"check-limits: {mode}: spare cells: {len(spares) or 'no'} violator"
              f"{'s' if len(spares) != 1 else ''} at their pins")
        for section, pin, value, limit in violators:
            print(f"check-limits: FAIL {mode}: {section} at {pin}: {value} against {limit}")
        failed |= bool(violators)
        if not violators:
            print(f"check-limits: PASS {mode}: no slew, capacitance or fanout violator ({path})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
