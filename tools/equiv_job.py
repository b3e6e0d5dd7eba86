#!/usr/bin/env python3
# Equivalence job for eqcheck

import argparse
import os
import re
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_job: the netlist has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

    # Keep each removed port as an internal net, so that its drivers stay
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--hints")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    # Copy the netlist without the ports that the reference lacks
    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.remove_port)
    with open(os.path.join(args.run_dir, "in", "netlist.v"), "w") as target:
        target.write(text)
    print(f"equiv_job: netlist copied without {' '.join(args.remove_port) or 'any port'}")

    # Show what the reference writer found
    kinds = {}
    with open(os.path.join(args.run_dir, "in", "ref.findings")) as findings:
        for line in findings:
            kind = line.split(" ", 1)[0].strip()
            if kind:
                kinds[kind] = kinds.get(kind, 0) + 1
    print("equiv_job: reference findings " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # Write the job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: ['{os.path.realpath(args.hints)}']")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(args.run_dir, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {os.path.join(args.run_dir, 'job.yaml')}")


if __name__ == "__main__":
    main()
