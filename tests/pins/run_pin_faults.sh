#!/usr/bin/env bash
# Planted pin fault check

set -u

if [ $# -ne 3 ]; then
    echo "usage: bash tests/pins/run_pin_faults.sh REFERENCE.lef LAYOUT.def WORK_DIR" >&2
    exit 2
fi
reference=$1
layout=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
check="python3 $here/../../scripts/check_pins.py"
mkdir -p "$work" || exit 2

# Pick the first signal pin
pin=$(awk '/^PINS /{inside=1; next} /^END PINS/{exit} inside && $1 == "-" && !/\+ SPECIAL/ {print $2; exit}' "$layout")
if [ -z "$pin" ]; then
    echo "run_pin_faults: no signal pin found in $layout" >&2
    exit 2
fi

# Check the original layout
echo "run_pin_faults: checking $layout"
$check "$reference" "$layout" > "$work/original.log" 2>&1
original=$?
tail -n 1 "$work/original.log"
if [ $original -ne 0 ]; then
    echo "run_pin_faults: FAIL original layout gave exit $original, see $work/original.log"
    exit 1
fi

# Move one pin by one database unit
moved=$work/moved_pin.def
echo "run_pin_faults: moving $pin by -1 database unit in y"
python3 "$here/../faults/move_pin.py" "$layout" "$moved" "$pin" -1 || exit 2

# Check the moved copy
$check "$reference" "$moved" > "$work/moved_pin.log" 2>&1
result=$?
grep "DIFFERENCE" "$work/moved_pin.log" | head -n 5
tail -n 1 "$work/moved_pin.log"
if [ $result -ne 1 ] || ! grep -qF "DIFFERENCE pin $pin:" "$work/moved_pin.log"; then
    echo "run_pin_faults: FAIL moved pin $pin gave exit $result without naming it, see $work/moved_pin.log"
    exit 1
fi
echo "run_pin_faults: PASS original passes, moved pin $pin fails in $moved"
