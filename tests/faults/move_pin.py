#!/usr/bin/env python3
"""Deliberate test fault: copy a DEF with one pin moved.

Usage: move_pin.py IN.def OUT.def PIN DY_DBU

Moves the placed location of PIN by DY_DBU database units in y, so that an
own check of the pin positions must fail on the copy.
"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, pin, dy = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    header = re.compile(r"^\s*- " + re.escape(pin) + r" \+ NET ")
    placed = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")
    in_pins = False
    in_pin = False
    moved = 0
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            if in_pins and header.match(line):
                in_pin = True
            elif in_pin:
                match = placed.match(line.rstrip("\n"))
                if match:
                    line = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + dy}{match.group(4)}\n"
                    moved += 1
                    in_pin = False
            write.write(line)
    if moved != 1:
        sys.exit(f"{pin}: moved {moved} locations, not one")
    print(f"{target}: {pin} moved by {dy} in y")


if __name__ == "__main__":
    main()
