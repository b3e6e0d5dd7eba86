#!/usr/bin/env python3
# Compare points that differ between two synthesized netlists, with eqcheck

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    # Copy the netlists one folder below the run, which must be a real path
    run = os.path.realpath(args.run_dir)
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(os.path.join(run, "in"))
    shutil.copy(args.before, os.path.join(run, "in", "before.v"))
    shutil.copy(args.after, os.path.join(run, "in", "after.v"))

    # Pair registers by name and list every point that differs, not only the first
    lines = [
        "input_paths: [in/before.v, in/after.v]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        "liberty_files: [" + ", ".join(args.lib) + "]",
        "registers: paired",
        "clock: [" + ", ".join(args.clock) + "]",
        "control_rule: off",
        "search: points",
        "max_reported_differences: 10000",
        "report_json: points.json",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(run, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"netlist_points: comparing {args.before} with {args.after} in {run}", flush=True)
    with open(os.path.join(run, "eqcheck.out"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run, stdout=log, stderr=subprocess.STDOUT).returncode

    # Exit 0 is no difference; exit 2 with points left lists them, each 'differs NAME:PIN'
    report_path = os.path.join(run, "points.json")
    if not os.path.exists(report_path):
        sys.exit(f"netlist_points: eqcheck exit {status} wrote no report, see {run}/eqcheck.out")
    with open(report_path) as handle:
        report = json.load(handle)
    names = set()
    if status != 0:
        reasons = report.get("reasons") or []
        if status != 2 or [reason.get("code") for reason in reasons] != ["points-left"]:
            sys.exit(f"netlist_points: eqcheck exit {status}, {report.get('why')}")
        for item in reasons[0].get("objects", []):
            kind, _, point = item.partition(" ")
            if kind != "differs":
                sys.exit(f"netlist_points: a point is not decided: {item}")
            names.add(point.rsplit(":", 1)[0])
        if len(names) == 0 or reasons[0].get("objects_count") != len(reasons[0].get("objects", [])):
            sys.exit(f"netlist_points: the report lists {len(reasons[0].get('objects', []))} of "
                     f"{reasons[0].get('objects_count')} points")
    with open(args.out, "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(names))
    print(f"netlist_points: {len(names)} points differ, listed in {args.out}", flush=True)


if __name__ == "__main__":
    main()
