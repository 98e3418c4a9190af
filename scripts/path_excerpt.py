#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_excerpt.py : worst timing paths of a path report, in short
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="full path report of the timer (setup.rpt or hold.rpt)")
parser.add_argument("--title", required=True)
parser.add_argument("--paths", type=int, default=5)
parser.add_argument("--stages", type=int, default=3)
arguments = parser.parse_args()

STAGE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?[-\d.]+\s+([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")

try:
    text = open(arguments.report).read()
except OSError as error:
    sys.exit(f"path_excerpt: FAIL cannot read {arguments.report}: {error}")

blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.strip()]
if not blocks:
    sys.exit(f"path_excerpt: FAIL no path in {arguments.report}")

paths = []
for block in blocks:
    start = re.search(r"^Startpoint: (\S+)\s*(?:\((.*?)\)|\n\s*\((.*?)\))", block, re.M)
    end = re.search(r"^Endpoint: (\S+)\s*(?:\((.*?)\)|\n\s*\((.*?)\))", block, re.M)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack):
        sys.exit(f"path_excerpt: FAIL unparsed path in {arguments.report}: {block.splitlines()[0]}")
    # Data stages only: those from the startpoint's own pins on
    arrival_part = block.split("data arrival time")[0]
    stages = []
    launched = False
    for line in arrival_part.splitlines():
        match = STAGE.match(line)
        if match:
            delay, _, pin, cell = match.groups()
            if pin.startswith(start.group(1) + "/") or pin == start.group(1):
                launched = True
            if launched:
                stages.append((float(delay) * 1000.0, pin, cell))
        elif re.search(r"\^ " + re.escape(start.group(1)) + r" \(in\)", line):
            launched = True
    if not stages:
        sys.exit(f"path_excerpt: FAIL no stages in path to {end.group(1)}")
    paths.append({
        "start": start.group(1), "start_clock": start.group(2) or start.group(3),
        "end": end.group(1), "end_clock": end.group(2) or end.group(3),
        "slack": float(slack.group(1)) * 1000.0,
        "arrival": sum(stage[0] for stage in stages),
        "stages": stages,
    })

paths.sort(key=lambda path: path["slack"])
print(arguments.title)
print(f"from {arguments.report}, {len(paths)} paths read, the {min(arguments.paths, len(paths))} worst")
for path in paths[:arguments.paths]:
    print()
    print(f"slack {path['slack']:+.1f} ps, data arrival {path['arrival']:.1f} ps, {len(path['stages'])} stages")
    print(f"  from {path['start']} ({path['start_clock']})")
    print(f"  to   {path['end']} ({path['end_clock']})")
    for delay, pin, cell in sorted(path["stages"], key=lambda stage: -stage[0])[:arguments.stages]:
        print(f"  {delay:7.1f} ps  {pin} ({cell})")
