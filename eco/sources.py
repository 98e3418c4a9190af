#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sources.py : patched copy of the RTL and bench for an ECO
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("patches", nargs="+")
arguments = parser.parse_args()

out = pathlib.Path(arguments.out)
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

# Copy of the released sources
for folder in ("rtl", "tb"):
    shutil.copytree(folder, out / folder)
shutil.copy("design.json", out / "design.json")

# Each patch must apply whole, with no fuzz
for patch in arguments.patches:
    result = subprocess.run(["patch", "-p1", "-F", "0", "-N", "--no-backup-if-mismatch", "-d", str(out), "-i",
                             str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"eco: {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    if list(out.rglob("*.rej")) or list(out.rglob("*.orig")):
        sys.exit(f"eco: {patch} left rejects or copies")


# Paths of the copy, seen from the project root
def moved(name):
    if name.startswith("rtl/") or name.startswith("tb/"):
        return str(out / name)
    return name


file_list = out / "rtl" / "pme.f"
lines = []
for line in file_list.read_text().splitlines():
    lines.append(moved(line.strip()) if line.strip() and not line.lstrip().startswith("//") else line)
file_list.write_text("\n".join(lines) + "\n")

design = json.loads((out / "design.json").read_text())
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(out / "bench_files.txt").write_text(" ".join(design["bench"]["files"]) + "\n")

changed = subprocess.run(["diff", "-rq", "rtl", str(out / "rtl")], capture_output=True, text=True).stdout
print(f"eco: {len(arguments.patches)} patches applied in {out}")
print(changed, end="")
