#!/usr/bin/env python3
"""Deliberate test fault: make the stitch report give one scan chain one flop more.

Usage: lengthen_chain.py REPORT CHAIN

Rewrites REPORT in place, so that the scan shift simulation expects the chain's
pattern one clock later than the netlist delivers it and must fail.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, chain = sys.argv[1], int(sys.argv[2])
    line_of_chain = re.compile(r"^(Scan: chain +%d has +)(\d+)( flops)" % chain)
    with open(report) as read:
        lines = read.readlines()
    changed = 0
    for number, line in enumerate(lines):
        match = line_of_chain.match(line)
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 1}{match.group(3)}{line[match.end():]}"
            changed += 1
    if changed != 1:
        sys.exit(f"{report}: chain {chain} found {changed} times, not once")
    with open(report, "w") as write:
        write.writelines(lines)
    print(f"{report}: chain {chain} one flop longer")


if __name__ == "__main__":
    main()
