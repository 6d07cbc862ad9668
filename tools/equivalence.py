#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CORNER = "slow_1p08V_125C"


def libraries(macros):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lib", f"sg13g2_stdcell_{CORNER}.lib")]
    files += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_{CORNER}.lib") for macro in macros]
    return files


def drop_output_port(text, port):
    """Turn an output port of the netlist into an inner wire, keeping what drives it."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equivalence: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equivalence: the netlist has no port {port}")
    kept = ",\n  ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + "\n  " + kept + "\n" + text[header.end(1):]
    declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    if not declaration.search(text):
        sys.exit(f"equivalence: no output declaration of {port}")
    return declaration.sub(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the job, emptied first")
    parser.add_argument("--reference", help="netlist to compare with, in place of the RTL")
    parser.add_argument("--hints", help="stages folder of the synthesis run")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--wall", type=int, default=1800, help="seconds the proof may take")
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    top = design["top"]
    macros = design["macros"]
    liberty = libraries(macros)

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    # REFERENCE
    if args.reference:
        with open(args.reference) as handle:
            golden = handle.read()
        if args.scan:
            golden = drop_output_port(golden, "scan_out")
        with open(os.path.join(inputs, "reference.v"), "w") as handle:
            handle.write(golden)
    reference = [
        "gatesyn", "ref", "--top", top,
        "-o", os.path.join(inputs, "reference.v"),
        "--findings", os.path.join(inputs, "findings.txt"),
    ]
    for library in liberty:
        reference += ["--lib", library]
    if args.scan:
        reference += ["--remove-port", "scan_out"]
    reference += design["files"]
    with open(os.path.join(work, "reference.log"), "w") as log:
        if not args.reference and subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equivalence: the reference was not written, see {work}/reference.log")

    # CANDIDATE
    with open(args.netlist) as handle:
        netlist = handle.read()
    if args.scan:
        netlist = drop_output_port(netlist, "scan_out")
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)
    if args.hints:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))

    # JOB
    clocks = [clock["port"] for clock in design["clocks"]]
    boxes = [] if args.reference else ["'in/reference.v.boxes'"]
    job = [
        "input_paths:",
        "  - [" + ", ".join(["'in/reference.v'"] + boxes) + "]",
        "  - [" + ", ".join(["'in/netlist.v'"] + boxes) + "]",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in liberty) + "]",
        # registers are left free, since those of the RTL's arrays have no names to pair in the reference
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        # with three clocks the pulse guards cannot hold, so glitches and crossings are left to other checks
        "control_rule: off",
        f"budget_wall_s: {args.wall}",
        "threads: 4",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.scan:
        job.append("constants: {scan_en: 0}")
    if args.hints:
        job.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # PROOF
    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.wall + 300)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(os.path.join(work, "eqcheck.out")) as handle:
        verdicts = [line.strip() for line in handle if "Verdict:" in line]
    print(verdicts[-1] if verdicts else "equivalence: eqcheck printed no verdict")
    if code != 0:
        reason = "timed out" if code is None else f"exit {code}"
        sys.exit(f"equivalence: FAIL ({reason}), see {work}/eqcheck.out")
    print("equivalence: PASS")


if __name__ == "__main__":
    main()
