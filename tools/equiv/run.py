#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py : writes the RTL reference and runs one eqcheck job
# ----------------------------------------------------------------------------
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def rtl_sources(list_file):
    sources = []
    for line in Path(list_file).read_text().splitlines():
        line = re.sub(r"//.*$|#.*$", "", line).strip()
        if line:
            sources.append(line)
    return sources


def without_port(text, top, port):
    """The netlist with an output of the top module turned into a plain wire."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise SystemExit(f"equiv: module {top} not found in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"equiv: {top} has no port {port}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    body, found = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                          r"\1wire\2", body, count=1, flags=re.M)
    if found != 1:
        raise SystemExit(f"equiv: no output declaration of {port} in {top}")
    kept = ", ".join(name for name in ports if name != port)
    return (text[:header.start()] + f"module {top}({kept});" + body + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--cell-libs", required=True)
    parser.add_argument("--macro-libs", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    arguments = parser.parse_args()

    # The checker refuses paths through links and inputs beside its job
    work = Path(arguments.work).resolve()
    inputs = work / "in"
    shutil.rmtree(work, ignore_errors=True)
    inputs.mkdir(parents=True)
    cell_libs = [str(Path(name).resolve()) for name in arguments.cell_libs.split()]
    macro_libs = [str(Path(name).resolve()) for name in arguments.macro_libs.split()]
    if not cell_libs or not macro_libs:
        raise SystemExit("equiv: no cell or macro library given")

    # Reference from the RTL, without the scan outputs
    reference = [arguments.synth, "ref", "--top", arguments.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "findings.txt"), "--remove-port", SCAN_OUTPUTS,
                 "--threads", str(arguments.threads)]
    for name in cell_libs + macro_libs:
        reference += ["--lib", name]
    reference += rtl_sources(arguments.rtl_list)
    with open(work / "ref.log", "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "ref.log").read_text()[-3000:], file=sys.stderr)
            raise SystemExit("equiv: the reference could not be written")
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    if kinds & DONT_CARE_FINDINGS:
        print(f"equiv: the reference holds {', '.join(sorted(kinds & DONT_CARE_FINDINGS))} "
              f"(see {inputs / 'findings.txt'}); golden_x stays free, so any value there must match")

    # Candidate, stages and job
    netlist = Path(arguments.candidate).read_text()
    (inputs / "net.v").write_text(without_port(netlist, arguments.top, SCAN_OUTPUTS))
    shutil.copytree(arguments.stages, inputs / "st")
    job = Path(arguments.job).read_text()
    job = "\n".join(line for line in job.splitlines() if not line.startswith("#")) + "\n"
    job = (job.replace("@TOP@", arguments.top)
              .replace("@LIBS@", ", ".join(f"'{name}'" for name in cell_libs + macro_libs))
              .replace("@THREADS@", str(arguments.threads))
              .replace("@WALL@", str(arguments.wall)))
    (work / "job.yaml").write_text(job)

    # Only exit 0 is a proof
    try:
        result = subprocess.run([arguments.equiv, "--config", "job.yaml"], cwd=work,
                                stdout=open(work / "eqcheck.out", "w"), stderr=subprocess.STDOUT,
                                timeout=arguments.wall + 600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = 124
    output = (work / "eqcheck.out").read_text()
    print("\n".join(output.splitlines()[-15:]))
    meaning = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "candidate refused",
               4: "job, library or reference refused", 5: "tool could not run", 124: "time-out"}
    print(f"equiv: {arguments.candidate}: exit {code}, {meaning.get(code, 'unknown')}")
    report = work / "report.json"
    if report.exists():
        try:
            summary = json.loads(report.read_text())
            print(f"equiv: report {report} ({', '.join(sorted(summary)[:8])})")
        except json.JSONDecodeError:
            print(f"equiv: {report} is not JSON")
    return code


if __name__ == "__main__":
    sys.exit(main())
