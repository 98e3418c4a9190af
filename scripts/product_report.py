#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# product_report.py : table of the product checks
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(
    r"^(?P<name>\S+): corner (?P<corner>\d+) of (?P<corners>\d+), random (?P<random>\d+) of \d+, "
    r"stall (?P<stall>\d+), cycles \d+, mismatches (?P<mismatches>\d+), (?P<seconds>[\d.]+) s$"
)
SEED = re.compile(r"^\S+: seed (\d+)$")


def read_verdict(path):
    if not path.exists():
        return "not run", ""
    words = path.read_text().split()
    return (words[1], words[2]) if len(words) >= 3 else ("unreadable", "")


def read_check(path):
    row = {"seed": "", "corner": "", "random": "", "stall": "", "mismatches": "", "seconds": "", "passed": False}
    if not path.exists():
        return row
    for line in path.read_text().splitlines():
        if match := SEED.match(line):
            row["seed"] = match.group(1)
        elif match := SUMMARY.match(line):
            row.update({key: match.group(key) for key in ("corner", "random", "stall", "mismatches", "seconds")})
            row["corner_complete"] = match.group("corner") == match.group("corners")
        elif line.endswith(": PASS"):
            row["passed"] = True
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--required", type=int, required=True, help="random pairs each run must reach")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()
    root = pathlib.Path(args.dir)

    header = ("run", "seed", "corner", "random", "stall", "mismatches", "sim s", "proof", "proof s", "open proof",
              "open s")
    rows = []
    problems = []
    for name in args.names:
        check = read_check(root / name / "check.log")
        proof, proof_seconds = read_verdict(root / name / "proof" / "verdict")
        open_proof, open_seconds = read_verdict(root / name / "open" / "verdict")
        rows.append((name, check["seed"], check["corner"], check["random"], check["stall"], check["mismatches"],
                     check["seconds"], proof, proof_seconds, open_proof, open_seconds))

        if not check["passed"] or check["mismatches"] != "0":
            problems.append(f"{name}: the simulation did not pass")
        elif int(check["random"]) < args.required or not check.get("corner_complete"):
            problems.append(f"{name}: {check['random']} random pairs, {args.required} required")
        if proof in ("failed", "error", "unreadable"):
            problems.append(f"{name}: proof {proof}")
        if open_proof in ("failed", "error", "unreadable"):
            problems.append(f"{name}: open proof {open_proof}")

    mutant = root / "mutant"
    mutant_sim = "failed as expected" if (mutant / "check.failed").exists() else "not shown to fail"
    mutant_proof, _ = read_verdict(mutant / "proof" / "verdict")
    if not (mutant / "check.failed").exists():
        problems.append("mutant: the simulation was not shown to fail")
    if mutant_proof != "failed":
        problems.append(f"mutant: proof {mutant_proof}, not failed")

    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"mutant: simulation {mutant_sim}, proof {mutant_proof}")

    undecided = [row[0] for row in rows if row[7] == "undecided"]
    if undecided:
        print("undecided proofs (not passes): " + " ".join(undecided))
    for problem in problems:
        print("FAIL " + problem)
    failed = {problem.split(":")[0] for problem in problems}
    print(f"{len(rows) + 1 - len(failed)} passed, {len(failed)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
