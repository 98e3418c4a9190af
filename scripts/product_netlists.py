#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# product_netlists.py : product and reference netlists for a proof
# ----------------------------------------------------------------------------
"""Write the two sides of a product proof with Yosys.

The candidate is the product with every stage enabled and its registers
replaced by wires, so the proof covers the function and not the latency,
which the simulation checks. The reference is the plain sum of products,
left in word cells. With --miter, an AIGER miter of the two is written too.
"""

import argparse
import pathlib
import subprocess
import sys

REGISTER_CELLS = (
    "$dff $dffe $sdff $sdffe $sdffce $adff $adffe $aldff $aldffe $dffsr $dffsre "
    "$dlatch $adlatch $dlatchsr $sr $ff $mem $mem_v2"
).split()


def read_list(path):
    files = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            files.append(line)
    return files


def select_none(cells):
    return "select -assert-none " + " ".join(f"t:{cell}" for cell in cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the proof, inputs go to WORK/in")
    parser.add_argument("--list", required=True, help="list file of the product sources")
    parser.add_argument("--bench-dir", default="tests/products")
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--miter", action="store_true", help="also write WORK/miter.aig")
    parser.add_argument("--booth", action="store_true", help="lower the reference of the miter to radix-4 digits")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    bench = pathlib.Path(args.bench_dir)

    product_parameters = " ".join(f"-G{p}" for p in args.parameter)
    reference_parameters = " ".join(
        f"-G{p}" for p in args.parameter if p.split("=")[0] not in ("STAGES", "CARRY_SAVE")
    )
    product_sources = " ".join(str(pathlib.Path(f).resolve()) for f in read_list(args.list))
    product_sources += f" {(bench / 'clock_gate_open.sv').resolve()} {(bench / 'product_unrolled.sv').resolve()}"
    reference_source = (bench / "product_reference.sv").resolve()
    to_wires = (bench / "registers_to_wires.v").resolve()

    # Candidate
    script = [
        f"read_slang --top product_unrolled {product_parameters} {product_sources}",
        "hierarchy -check -top product_unrolled",
        "proc",
        "flatten",
        "opt -full",
        select_none(["$dlatch", "$adlatch", "$dlatchsr", "$sr", "$adff", "$adffe", "$aldff", "$aldffe",
                     "$dffsr", "$dffsre", "$mem", "$mem_v2"]),
        "dffunmap",
        f"techmap -map {to_wires} t:$dff",
        "opt -full",
        select_none(REGISTER_CELLS),
        "delete -port product_unrolled/clk",
        # a loop here would mean a register fed back into the product
        "check -assert",
        "rename product_unrolled candidate",
        "techmap",
        "opt -fast",
        "opt_clean -purge",
        "stat",
        f"write_verilog -noattr {inputs / 'candidate.v'}",
        "design -stash candidate",
    ]

    # Reference
    script += [
        f"read_slang --top product_reference {reference_parameters} {reference_source}",
        "hierarchy -check -top product_reference",
        "proc",
        "opt -full",
        "wreduce",
        "opt_clean -purge",
        "rename product_reference reference",
        "stat",
        f"write_verilog -noexpr -noattr {inputs / 'reference.v'}",
    ]

    if args.miter:
        # Lowering the reference in Booth form leaves the prover more points to match
        if args.booth:
            script.append("booth")
        script += [
            "design -copy-from candidate -as candidate candidate",
            "miter -equiv -flatten reference candidate miter",
            "hierarchy -top miter",
            "flatten",
            "techmap",
            "opt -fast",
            "aigmap",
            "opt_clean -purge",
            f"write_aiger -zinit {work / 'miter.aig'}",
        ]

    script_path = work / "netlists.ys"
    script_path.write_text("\n".join(script) + "\n")
    log_path = work / "netlists.log"
    with open(log_path, "w") as log:
        status = subprocess.call([args.yosys, "-q", "-l", str(log_path.with_suffix(".yosys.log")), "-s",
                                  str(script_path)], stdout=log, stderr=subprocess.STDOUT)
    if status:
        sys.stderr.write(f"product_netlists: Yosys failed, see {log_path} and {log_path.with_suffix('.yosys.log')}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
