#!/usr/bin/env python3
# ==============================================================================
# equiv_job.py    eqcheck job file and library list
# ==============================================================================

import argparse
import glob
import json
import os
import re
import sys

GROUPS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def parse_args():
    parser = argparse.ArgumentParser(description="Write the eqcheck job file of a netlist against the RTL.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True, help="candidate, relative to the working folder")
    parser.add_argument("--reference", required=True, help="reference, relative to the working folder")
    parser.add_argument("--boxes", help="box list, relative to the working folder; default: the reference's")
    parser.add_argument("--coarse-cells", default="true", help="how the reference is read")
    parser.add_argument("--work", required=True, help="working folder")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--registers", default="paired")
    parser.add_argument("--hints", help="stages folder of synthesis, relative to the working folder")
    parser.add_argument("--extra", nargs="*", default=[], metavar="KEY=VALUE",
                        help="further keys, written as given")
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--libs", required=True, help="library list, one a line")
    return parser.parse_args()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_args()
    design = json.load(open(args.design))
    netlist_path = os.path.join(args.work, args.netlist)

    # Standard cells of every flavour the netlist uses, slow corner
    used = set(re.findall(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s", open(netlist_path).read(), re.M))
    if not used:
        sys.exit(f"error: no standard cells in {netlist_path}")
    libraries = []
    for flavour in ("L", "R", "SL"):
        if flavour not in used:
            continue
        for group in GROUPS:
            pattern = os.path.join(args.lib_dir, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_SS_nldm_*.lib*")
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                sys.exit(f"error: {len(found)} files match {pattern}")
            libraries += found

    # SRAMs last, so that the cell libraries set the units
    for macro in design["macros"]:
        path = os.path.join(args.lib_dir, f"{macro}.lib")
        if not os.path.isfile(path):
            sys.exit(f"error: no Liberty file {path}")
        libraries.append(path)

    clocks = [clock["port"] for clock in design["clocks"]]
    constants = ", ".join(item.replace("=", ": ") for item in args.constants)
    boxes = args.boxes or args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(libraries)}",
        f"registers: {args.registers}",
        f"coarse_cells: {args.coarse_cells}",
        f"clock: {quoted(clocks)}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [item.replace("=", ": ", 1) for item in args.extra]
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.libs, "w") as handle:
        handle.write("\n".join(libraries) + "\n")
    print(f"{args.job}: flavours {' '.join(sorted(FLAVOURS[f] for f in used))}, "
          f"{len(libraries)} libraries, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
