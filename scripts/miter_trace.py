#!/usr/bin/env python3
# Outputs that differ in a miter counterexample

import sys

trace_path = sys.argv[1]

codes = {}
scope = []
values = {}
times = []
time = 0

with open(trace_path) as trace:
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            codes.setdefault(words[3], []).append(".".join(scope + [words[4]]))
        elif words[0].startswith("#"):
            time = int(words[0][1:])
            times.append(time)
        elif words[0][0] in "01xz" and len(words) == 1:
            values.setdefault(words[0][1:], []).append((time, words[0][0]))
        elif words[0][0] == "b":
            values.setdefault(words[1], []).append((time, words[0][1:]))

# Steps sit on the even times, clock edges in between
period = times[1] * 2 if len(times) > 1 else 10


def value_at(code, when):
    result = "x"
    for change_time, value in values.get(code, []):
        if change_time > when:
            break
        result = value
    return result


def same(first_bits, second_bits):
    if all(bit in "01" for bit in first_bits + second_bits):
        return int(first_bits, 2) == int(second_bits, 2)
    return first_bits == second_bits


def number(bits):
    if any(bit not in "01" for bit in bits):
        return bits
    return "0x%x" % int(bits, 2)


outputs = {}
for code, names in codes.items():
    for name in names:
        leaf = name.split(".")[-1]
        if leaf.startswith("gold_") or leaf.startswith("gate_"):
            outputs.setdefault(leaf[5:], {})[leaf[:4]] = code
reset = [code for code, names in codes.items() if "prove.rst" in names]

last = max(times) // period
first = None
for when in range(1, last + 1):
    differing = [port for port, pair in outputs.items() if len(pair) == 2 and
                 not same(value_at(pair["gold"], when * period), value_at(pair["gate"], when * period))]
    if differing:
        first = when
        break
if first is None:
    print("no output differs in the trace")
    sys.exit(0)

if reset:
    history = "".join(value_at(reset[0], when * period) for when in range(0, first + 1))
    print("rst in steps 0 to %d: %s" % (first, history))

for port, pair in sorted(outputs.items()):
    if len(pair) != 2:
        continue
    gold = value_at(pair["gold"], first * period)
    gate = value_at(pair["gate"], first * period)
    if not same(gold, gate):
        print("step %d: %s is %s, %s with the mutant" % (first, port, number(gold), number(gate)))
