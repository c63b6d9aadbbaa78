#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : netlist copy and job file for eqcheck
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path


def strip_outputs(text, top, ports):
    """The netlist with the named outputs of module top turned into wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    end = text.find("endmodule", header.end())
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job: module {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s+)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port} in module {top}")
    return text[:header.start()] + f"module {top} ({kept});" + body + text[end:]


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder the checker runs in")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()

    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    for name in ("ref.v", "ref.v.boxes"):
        if not (inputs / name).is_file():
            sys.exit(f"equiv_job: {inputs / name} is missing")

    # Netlist copy without the scan outputs, which the RTL ties to 0
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_outputs(netlist, args.top, args.remove_port))

    # The checker refuses paths through a symbolic link.
    libs = [os.path.realpath(lib) for lib in args.lib]
    for lib in libs:
        if not os.path.isfile(lib):
            sys.exit(f"equiv_job: no library {lib}")

    constants = ", ".join(item.replace("=", ": ", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    # With several clocks the pulse guard must be off, so glitches and
    # crossings are left to the crossing check of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
