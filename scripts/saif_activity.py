#!/usr/bin/env python3
"""Turn the net toggle counts of a SAIF file into a table for the power script.

Usage: saif_activity.py SCOPE IN.saif OUT.txt

Reads the nets of the instance path SCOPE (names joined by '/'), and writes one
line per net: its name without SAIF escapes, its toggle density in toggles per
ns, and the share of the window that it spent at 1. The timer annotates
activity on pins, and a simulator's file of a flat netlist names only nets, so
the power script sets each net's activity on its driver.
"""

import re
import sys

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
NET_LINE = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|IG|TB)\s+\d+\))+)\)$")
VALUE = re.compile(r"\((T0|T1|TX|TZ|TC|IG|TB)\s+(\d+)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    scope = sys.argv[1].split("/")
    timescale = None
    duration = None
    path = []
    in_net = False
    rows = []
    with open(sys.argv[2]) as saif:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line:
                continue
            match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)$", line)
            if match:
                timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
                continue
            match = re.match(r"^\(DURATION\s+(\d+)\)$", line)
            if match:
                duration = int(match.group(1))
                continue
            match = re.match(r"^\(INSTANCE\s+(\S+)$", line)
            if match:
                path.append(match.group(1))
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif path:
                    path.pop()
                continue
            if in_net:
                match = NET_LINE.match(line)
                if not match:
                    sys.exit(f"{sys.argv[2]}:{number}: unparsed net line: {line}")
                if path != scope:
                    continue
                values = dict((key, int(count)) for key, count in VALUE.findall(match.group(2)))
                rows.append((match.group(1).replace("\\", ""), values))
                continue
            if re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|DATE|VENDOR|VERSION)\b", line):
                continue
            sys.exit(f"{sys.argv[2]}:{number}: unparsed line: {line}")
    if timescale is None or not duration:
        sys.exit(f"{sys.argv[2]}: no TIMESCALE or DURATION")
    if not rows:
        sys.exit(f"{sys.argv[2]}: no net under {'/'.join(scope)}")
    window_ns = duration * timescale
    with open(sys.argv[3], "w") as out:
        out.write(f"# window {window_ns:.3f} ns, {len(rows)} nets, from {sys.argv[2]}\n")
        for name, values in rows:
            known = values.get("T0", 0) + values.get("T1", 0)
            duty = values.get("T1", 0) / known if known else 0.5
            out.write(f"{name} {values.get('TC', 0) / window_ns:.9g} {duty:.6f}\n")
    print(f"{sys.argv[3]}: {len(rows)} nets over {window_ns:.1f} ns")


if __name__ == "__main__":
    main()
