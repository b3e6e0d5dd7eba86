#!/usr/bin/env python3
# Flow slack gate
import re
import sys


def pending_keys(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith('#'):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    if len(sys.argv) != 3:
        print('usage: check_slack.py TIMING_LOG PENDING')
        return 2
    log, pending = sys.argv[1], sys.argv[2]

    # Read the corner table of the stage report
    rows = []
    row_pattern = re.compile(r'^(slow|fast)\s+(setup|hold)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)\s*$')
    with open(log) as report:
        for line in report:
            match = row_pattern.match(line)
            if match:
                rows.append((match.group(1), match.group(2), float(match.group(3)), int(match.group(5))))
    if len(rows) != 4:
        print('check_slack: expected 4 corner rows in %s, found %d' % (log, len(rows)))
        print('0 passed, 1 failed')
        return 1

    # Judge each row against the open items
    keys = pending_keys(pending)
    passed = 0
    failed = 0
    for corner, check, wns, endpoints in rows:
        key = 'flow_%s_%s' % (check, corner)
        if wns >= 0.0:
            print('check_slack: %s %s WNS %.1f ps, met' % (corner, check, wns))
            passed += 1
        elif key in keys:
            print('check_slack: %s %s WNS %.1f ps on %d endpoints, listed as %s' % (corner, check, wns, endpoints, key))
            passed += 1
        else:
            print('check_slack: %s %s WNS %.1f ps on %d endpoints, not listed' % (corner, check, wns, endpoints))
            failed += 1
    # Each reset's paths to the handshakes that it gates must be timed and met
    reset_pattern = re.compile(r'^(\S+) -> (\S+)\s+(slow|fast)\s+(setup|hold)\s+(\S+)\s+(\S+)\s*$')
    reset_clocks = {'rst_n': 'clk', 'presetn': 'pclk'}
    reset_rows = []
    with open(log) as report:
        for line in report:
            match = reset_pattern.match(line)
            if match:
                reset_rows.append(match.groups())
    if len(reset_rows) != 6:
        print('check_slack: expected 6 reset path rows in %s, found %d' % (log, len(reset_rows)))
        failed += 1
    for start, end, corner, check, slack, launch in reset_rows:
        name = '%s -> %s %s %s' % (start, end, corner, check)
        if slack == 'unconstrained':
            print('check_slack: reset path %s is not timed' % name)
            failed += 1
        elif launch != reset_clocks.get(start):
            print('check_slack: reset path %s is timed from %s, not against %s' % (name, launch,
                                                                                 reset_clocks.get(start)))
            failed += 1
        elif float(slack) < 0.0:
            print('check_slack: reset path %s slack %s ps' % (name, slack))
            failed += 1
        else:
            print('check_slack: reset path %s slack %s ps, met' % (name, slack))
            passed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
