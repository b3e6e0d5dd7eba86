#!/usr/bin/env python3
# Miter preparation for the mutant proofs

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--module", default="miter")
parser.add_argument("--gated-input", action="append", default=[],
                    help="PORT=CLOCK, an input clock gated outside the module")
parser.add_argument("--lemmas", help="Verilog file of a checker module that reads internal nets by name")
parser.add_argument("--apart", action="append", default=[],
                    help="flop of the original copy that may differ from its mutant partner")
parser.add_argument("--late", action="append", default=[],
                    help="output that the harness compares only from a point of its own")
parser.add_argument("--share", action="append", default=[],
                    help="cell type whose mutant copy takes the original's result while both have the same inputs")
parser.add_argument("--probes", help="harness that reads internal nets as outputs named probe_ and the net's name "
                    "in words (probe_gate_g_mac_0_mac for gate.g_mac[0].mac)")
arguments = parser.parse_args()

design = json.load(open(arguments.source))
module = design["modules"][arguments.module]
cells = module["cells"]
ports = module["ports"]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {
        "hide_name": 1,
        "type": kind,
        "parameters": {key: format(value, "032b") for key, value in parameters.items()},
        "attributes": {},
        "port_directions": directions,
        "connections": connections,
    }


def add_gate(name, kind, a, b):
    y = new_bits(1)
    add_cell(name, kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"}, {"A": [a], "B": [b], "Y": y})
    return y[0]


# Find the clock of every gated net
# A clock gate passes an edge when ENA or SE was high in the low phase before it, so a flop behind it
# behaves as a flop on the root clock that loads only when that enable is high.
gated = {}
for name, cell in list(cells.items()):
    if cell["type"] == "ICGx2_ASAP7_75t_R":
        connection = cell["connections"]
        enable = add_gate(name + "$enable", "$or", connection["ENA"][0], connection["SE"][0])
        gated[connection["GCLK"][0]] = (connection["CLK"][0], enable)
        del cells[name]

for pair in arguments.gated_input:
    port, clock = pair.split("=")
    enable = new_bits(1)
    ports[port + "_enable"] = {"direction": "input", "bits": enable}
    module["netnames"][port + "_enable"] = {"hide_name": 0, "bits": enable, "attributes": {}}
    gated[ports[port]["bits"][0]] = (ports[clock]["bits"][0], enable[0])

# Resolve gates behind gates
changed = True
while changed:
    changed = False
    for net, (clock, enable) in list(gated.items()):
        if clock in gated:
            root, outer = gated[clock]
            gated[net] = (root, add_gate("$gated_enable_%d" % net, "$and", enable, outer))
            changed = True

# Move the gated flops onto the root clock with a hold
flops = [(name, cell) for name, cell in cells.items() if cell["type"] == "$dff"]
stateful = ("$ff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
            "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$fsm")
others = sorted({cell["type"] for cell in cells.values() if cell["type"] in stateful or not cell["type"].startswith("$")
                 or cell["type"].startswith(("$mem", "$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR", "$_FF"))})
if others:
    sys.exit("miter_prepare: only plain flops can be paired, found %s" % ", ".join(others))

moved = 0
for name, cell in flops:
    clock = cell["connections"]["CLK"][0]
    if clock not in gated:
        continue
    root, enable = gated[clock]
    width = len(cell["connections"]["Q"])
    hold = new_bits(width)
    add_cell(name + "$hold", "$mux", {"WIDTH": width},
             {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": [enable], "Y": hold})
    cell["connections"]["D"] = hold
    cell["connections"]["CLK"] = [root]
    moved += 1

clocks = {cell["connections"]["CLK"][0] for name, cell in flops}
leftover = clocks & set(gated)
if leftover:
    sys.exit("miter_prepare: flops still on a gated clock")

# Name the flop outputs
flop_bits = set()
for name, cell in flops:
    flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

names = {}
by_name = {}
for name, net in module["netnames"].items():
    if net["hide_name"]:
        continue
    for index, bit in enumerate(net["bits"]):
        if bit in flop_bits:
            names.setdefault(bit, []).append((name, index))
            by_name[(name, index)] = bit

# Pair the flops of both copies
# Every flop of the original copy is paired with the flop of the same name in the mutant. The output
# start_same tells whether all pairs agree, and the harness assumes it in the first step only, so the
# datapath registers without reset start from any shared value.
gold_bits = []
gate_bits = []
for bit in sorted(flop_bits):
    for name, index in names.get(bit, []):
        if not name.startswith("gold."):
            continue
        partner = by_name.get(("gate." + name[len("gold."):], index))
        if partner is not None:
            gold_bits.append(bit)
            gate_bits.append(partner)
            break

unpaired = len(flop_bits) - 2 * len(gold_bits)

# Merge the flops that the mutant cannot reach
# A pair stays merged while both next states are the same logic of merged flops and inputs. From a shared
# start such a pair never differs, so the mutant copy reads the original flop and only the rest is proved.
driver = {}
for name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                driver[bit] = (name, port, index)

flop_d = {}
flop_clock = {}
for name, cell in flops:
    for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
        flop_d[q_bit] = d_bit
        flop_clock[q_bit] = (cell["connections"]["CLK"][0], cell["parameters"]["CLK_POLARITY"])


def inputs_of(cell):
    return [(port, cell["connections"][port]) for port, direction in sorted(cell["port_directions"].items())
            if direction == "input"]


def classes(merged):
    table = {}
    memo = {}
    for gold, gate in merged.items():
        memo[gold] = memo[gate] = ("q", gold)

    def leaf(bit):
        return bit in flop_d or bit not in driver

    def key(bit):
        if not isinstance(bit, int):
            return ("c", bit)
        open_bits = set()
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if leaf(top):
                memo[top] = ("q", top)
                stack.pop()
                continue
            name, port, index = driver[top]
            cell = cells[name]
            pending = [b for p, bits in inputs_of(cell) for b in bits if isinstance(b, int) and b not in memo]
            if pending and top not in open_bits:
                open_bits.add(top)
                for b in pending:
                    if b in open_bits:
                        memo[b] = ("loop", b)
                    else:
                        stack.append(b)
                continue
            if pending:
                memo[top] = ("loop", top)
                stack.pop()
                continue
            signature = (cell["type"], tuple(sorted(cell["parameters"].items())),
                         tuple((p, tuple(memo[b] if isinstance(b, int) else ("c", b) for b in bits))
                               for p, bits in inputs_of(cell)))
            number = table.setdefault(signature, len(table))
            for out_port, direction in cell["port_directions"].items():
                if direction == "output":
                    for out_index, out_bit in enumerate(cell["connections"][out_port]):
                        memo[out_bit] = ("n", number, out_port, out_index)
            stack.pop()
        return memo[bit]

    return key


merged = {gold: gate for gold, gate in zip(gold_bits, gate_bits) if flop_clock[gold] == flop_clock[gate]}
while True:
    key = classes(merged)
    kept = {gold: gate for gold, gate in merged.items() if key(flop_d[gold]) == key(flop_d[gate])}
    if len(kept) == len(merged):
        break
    merged = kept

gate_flops = {bit: cell for name, cell in flops for bit in cell["connections"]["Q"]}
for gold, gate in merged.items():
    cell = gate_flops[gate]
    cell["connections"]["Q"] = [new_bits(1)[0] if bit == gate else bit for bit in cell["connections"]["Q"]]
    add_cell("$merged$%d" % gate, "$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": "input", "Y": "output"}, {"A": [gold], "Y": [gate]})

remaining = [(gold, gate) for gold, gate in zip(gold_bits, gate_bits) if gold not in merged]

# Merge the remaining pairs on speculation
# With flops kept apart, every other pair is merged as well and the output merge_holds tells whether both
# next states of each such pair agree. A proof that it holds in every cycle makes the merge sound.
def apart(bit):
    return any(name.split("[")[0] in arguments.apart for name, index in names.get(bit, []))


speculated = [(gold, gate) for gold, gate in remaining
              if arguments.apart and not apart(gold) and flop_clock[gold] == flop_clock[gate]]
for gold, gate in speculated:
    cell = gate_flops[gate]
    cell["connections"]["Q"] = [new_bits(1)[0] if bit == gate else bit for bit in cell["connections"]["Q"]]
    add_cell("$speculated$%d" % gate, "$pos", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": "input", "Y": "output"}, {"A": [gold], "Y": [gate]})

holds = new_bits(1)
if speculated:
    add_cell("$merge_holds$eq", "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(speculated),
                                        "B_WIDTH": len(speculated), "Y_WIDTH": 1},
             {"A": "input", "B": "input", "Y": "output"},
             {"A": [flop_d[gold] for gold, gate in speculated], "B": [flop_d[gate] for gold, gate in speculated],
              "Y": holds})
else:
    holds = ["1"]
ports["merge_holds"] = {"direction": "output", "bits": holds}
module["netnames"]["merge_holds"] = {"hide_name": 0, "bits": holds, "attributes": {}}

speculated_gold = {gold for gold, gate in speculated}
gold_bits = [gold for gold, gate in remaining if gold not in speculated_gold]
gate_bits = [gate for gold, gate in remaining if gold not in speculated_gold]
paired = len(gold_bits)

same = new_bits(1)
add_cell("$start_same$eq", "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": paired, "B_WIDTH": paired, "Y_WIDTH": 1},
         {"A": "input", "B": "input", "Y": "output"}, {"A": gold_bits, "B": gate_bits, "Y": same})
ports["start_same"] = {"direction": "output", "bits": same}
module["netnames"]["start_same"] = {"hide_name": 0, "bits": same, "attributes": {}}

# Compare the late outputs apart from the others
# early_trigger tells whether any other output differs and late_trigger whether a late one does.
if arguments.late:
    outputs = sorted(name[len("gold_"):] for name in ports
                     if name.startswith("gold_") and "gate_" + name[len("gold_"):] in ports)
    missing = sorted(set(arguments.late) - set(outputs))
    if missing:
        sys.exit("miter_prepare: no output %s to compare late" % ", ".join(missing))
    groups = (("early", [name for name in outputs if name not in arguments.late]), ("late", arguments.late))
    for group, names in groups:
        differences = []
        for name in names:
            gold = ports["gold_" + name]["bits"]
            gate = ports["gate_" + name]["bits"]
            differ = new_bits(1)
            add_cell("$%s_ne$%s" % (group, name), "$ne",
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(gold), "B_WIDTH": len(gate), "Y_WIDTH": 1},
                     {"A": "input", "B": "input", "Y": "output"}, {"A": gold, "B": gate, "Y": differ})
            differences += differ
        trigger = new_bits(1)
        if differences:
            add_cell("$%s_trigger$or" % group, "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(differences), "Y_WIDTH": 1},
                     {"A": "input", "Y": "output"}, {"A": differences, "Y": trigger})
        else:
            trigger = ["0"]
        ports[group + "_trigger"] = {"direction": "output", "bits": trigger}
        module["netnames"][group + "_trigger"] = {"hide_name": 0, "bits": trigger, "attributes": {}}

# Share the results of costly cells
# With equal inputs a cell of the mutant gives the original's result, which it selects here. The function is
# the same, but a solver then need not prove two multipliers equal.
shared = 0
for name, cell in list(cells.items()):
    if cell["type"] not in arguments.share or "gate." not in name:
        continue
    partner = cells.get(name.replace("gate.", "gold.", 1))
    if partner is None or partner["type"] != cell["type"]:
        continue
    matches = []
    for port, direction in sorted(cell["port_directions"].items()):
        if direction != "input":
            continue
        gold_bits = partner["connections"][port]
        gate_bits = cell["connections"][port]
        match = new_bits(1)
        add_cell("%s$share_eq$%s" % (name, port), "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(gate_bits),
                                                        "B_WIDTH": len(gold_bits), "Y_WIDTH": 1},
                 {"A": "input", "B": "input", "Y": "output"}, {"A": gate_bits, "B": gold_bits, "Y": match})
        matches += match
    same_inputs = new_bits(1)
    add_cell(name + "$share_and", "$reduce_and", {"A_SIGNED": 0, "A_WIDTH": len(matches), "Y_WIDTH": 1},
             {"A": "input", "Y": "output"}, {"A": matches, "Y": same_inputs})
    result = cell["connections"]["Y"]
    own = new_bits(len(result))
    cell["connections"]["Y"] = own
    add_cell(name + "$share_mux", "$mux", {"WIDTH": len(result)},
             {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": own, "B": partner["connections"]["Y"], "S": same_inputs, "Y": result})
    shared += 1
if arguments.share:
    print("miter_prepare: %d cells of the mutant share their result" % shared)

# Bring the nets that the harness probes out
if arguments.probes:
    wanted = set(re.findall(r"\bprobe_\w+", open(arguments.probes).read()))
    probed = len(wanted)
    for name, net in list(module["netnames"].items()):
        port = "probe_" + re.sub(r"\W+", "_", name).strip("_")
        if port in wanted and name.startswith(("gold.", "gate.")):
            ports[port] = {"direction": "output", "bits": net["bits"]}
            wanted.discard(port)
    if wanted:
        sys.exit("miter_prepare: the harness probes %s, which the miter does not have" % ", ".join(sorted(wanted)))
    print("miter_prepare: %d nets probed" % probed)

# Connect the checker to the nets that it names
if arguments.lemmas:
    text = open(arguments.lemmas).read()
    checker = re.search(r"module\s+(\w+)", text).group(1)
    connections = {"clk": ports["in_clk"]["bits"]}
    for name in re.findall(r"\\((?:gold|gate)\.\S+)", text):
        if name not in module["netnames"]:
            sys.exit("miter_prepare: the lemma module names %s, which the miter does not have" % name)
        connections[name] = module["netnames"][name]["bits"]
    add_cell("lemmas", checker, {}, {port: "input" for port in connections}, connections)

json.dump(design, open(arguments.target, "w"))
print("miter_prepare: %d gated flops moved to the root clock" % moved)
print("miter_prepare: %d flop bits merged, %d merged on speculation, %d paired for the proof, %d unpaired"
      % (len(merged), len(speculated), paired, unpaired))
