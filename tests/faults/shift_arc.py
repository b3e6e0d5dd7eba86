# Deliberate test fault: copy a Liberty view with the arcs of one pin shifted in time.
"""Usage: shift_arc.py IN.lib OUT.lib PIN PS

Adds PS picoseconds to every delay and constraint table of the timing groups
under PIN (for example casc_e_sum_num[0]) and leaves the transition tables as
they are, so that a check of the view against the layout must fail on the copy.
"""

import re
import sys

TABLES = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shift(text, offset):
    return NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:g}", text)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, pin, offset = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    header = re.compile(r'^\s*pin\("?' + re.escape(pin) + r'"?\)\s*\{')
    depth = 0
    pin_depth = None
    done = False
    in_table = False
    tables = 0
    with open(source) as read, open(target, "w") as write:
        for line in read:
            if not done and pin_depth is None and header.match(line):
                pin_depth = depth
            elif pin_depth is not None and TABLES.match(line):
                in_table = True
                tables += 1
            elif in_table and "values" in line:
                start = line.index("values") + len("values(")
                line = line[:start] + shift(line[start:], offset)
            elif in_table and line.lstrip().startswith('"'):
                line = shift(line, offset)
            depth += line.count("{") - line.count("}")
            if in_table and "}" in line:
                in_table = False
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
                done = True
            write.write(line)
    if not tables:
        sys.exit(f"{pin}: no delay or constraint table found")
    print(f"{target}: {tables} tables of {pin} shifted by {offset:g} ps")


if __name__ == "__main__":
    main()
