#!/usr/bin/env python3
# Reset reach of asynchronous assertions

import json
import os
import re
import subprocess
import sys
import time
import traceback

# The rule
# A reset synchronizer instance is a group, and the Q outputs of its flops
# with an asynchronous clear or load are the group's sources. Every
# register, clock gate and RAM is an element. An element is reached by a
# group when a source of it is in the combinational cone of a data, enable
# or sync reset input of a register, of a clock gate's enable, or of a RAM's
# enable, address or data pins. A register that takes a source directly on
# its D input, with no cell between, is the synchronizer's own sampling flop
# and is not reached.
#
# A reached register passes only when that group clears it: with the flops
# of the group's synchronizer at their reset values and every other flop,
# port and black box unknown, its next value is a constant, and the clock
# gate in front of it, if any, is enabled. A flop with an asynchronous clear
# is cleared by its own group. A reached clock gate passes only when every
# register on its gated clock is cleared by that group. A reached RAM never
# passes, since no reset clears it.
#
# The same rule reads the synthesized netlist, whose library cells Yosys
# builds from their Liberty functions, so each flop is a one-bit register.

TIME_LIMIT_S = 900
REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
CHECKED_PORTS = ("D", "EN", "SRST")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
RAM = "fakeregfile_128x64"
RAM_PORTS = ("wen_in", "waddr_in", "wdata_in", "ren_in", "raddr_in")


def give_up(message):
    print(f"FAIL {prefix}.run {message}", flush=True)
    sys.exit(1)


def crash(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    give_up(f"crashed: {kind.__name__}: {error}")


def say(message):
    print(f"{prefix}: {message}", flush=True)


def file_of(source):
    return source.split(":")[0]


# Read the arguments
sys.excepthook = crash
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
prefix = "reset_reach"
arguments = sys.argv[1:]
is_netlist = arguments[:1] == ["--netlist"]
if is_netlist:
    arguments = arguments[1:]
    prefix = "reset_reach_netlist"
if len(arguments) != 2:
    give_up("usage: reset_reach.py [--netlist NETLIST | RTL_FOLDER] OUT_FOLDER")
design_input = os.path.abspath(arguments[0])
out_folder = os.path.abspath(arguments[1])
json_file = os.path.join(out_folder, "sched_reset_reach.json")
log_file = os.path.join(out_folder, "yosys.log")
if is_netlist:
    script = "scripts/reset_reach_netlist.tcl"
    environment = dict(os.environ, RESET_REACH_NETLIST=design_input, RESET_REACH_JSON=json_file)
    if not os.path.isfile(design_input):
        give_up(f"missing input {design_input}")
else:
    script = "scripts/reset_reach.tcl"
    environment = dict(os.environ, RESET_REACH_RTL=design_input, RESET_REACH_JSON=json_file)
    if not os.path.isfile(os.path.join(design_input, "sched.v")):
        give_up(f"missing input {design_input}/sched.v")
if not os.environ.get("FLOW_HOME"):
    give_up("FLOW_HOME is not set")
os.makedirs(out_folder, exist_ok=True)

# Read the design into Yosys
start = time.time()
if os.path.exists(json_file):
    os.remove(json_file)
say(f"reading {design_input} with Yosys, log {log_file}")
try:
    with open(log_file, "w") as log:
        status = subprocess.run(["yosys", "-c", os.path.join(root, script)],
                                cwd=root, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                timeout=TIME_LIMIT_S).returncode
except FileNotFoundError:
    give_up("yosys not found")
except subprocess.TimeoutExpired:
    give_up(f"Yosys timed out after {TIME_LIMIT_S} s, log {log_file}")
if status != 0:
    with open(log_file) as log:
        print("".join(log.readlines()[-10:]), end="")
    give_up(f"Yosys exited with {status}, log {log_file}")
say(f"read in {time.time() - start:.0f} s")

# Read the netlist
try:
    with open(json_file) as netlist_file:
        netlist = json.load(netlist_file)
except (OSError, ValueError) as error:
    give_up(f"cannot read {json_file}: {error}")
tops = [module for module in netlist.get("modules", {}).values()
        if int(module.get("attributes", {}).get("top", "0"), 2)]
if len(tops) != 1:
    give_up(f"{len(tops)} top modules in {json_file}")
cells = tops[0].get("cells", {})
netnames = tops[0].get("netnames", {})
if not cells:
    give_up(f"no cells in {json_file}")

# Find the source file of each scope
scope_files = {}
for cell in cells.values():
    if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
        scope_files[cell["attributes"]["hdlname"].replace(" ", ".")] = file_of(cell["attributes"]["module_src"])
scope_files[""] = file_of(tops[0]["attributes"].get("src", ""))


def scope_file(scope):
    while scope not in scope_files:
        scope = scope.rpartition(".")[0]
    return scope_files[scope]


# Name every bit after its wires
bit_names = {}
for name, net in netnames.items():
    if net.get("hide_name"):
        continue
    path = net.get("attributes", {}).get("hdlname", name).split(" ")
    offset = int(net.get("offset", 0))
    is_port = "module_port" in net.get("attributes", {})
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names.setdefault(bit, []).append((".".join(path[:-1]), ".".join(path), offset + index,
                                                  len(net["bits"]), is_port))


def best(candidates):
    # Prefer a register to a port, and the deepest scope
    return sorted(candidates, key=lambda candidate: (candidate[4], -candidate[1].count("."), candidate[1]))[0]


def register_name(bits, source_file):
    # Take a wire of the register's own module
    names = []
    for bit in bits:
        candidates = bit_names.get(bit, [])
        if not candidates:
            return f"bit {bit}"
        own = [candidate for candidate in candidates if scope_file(candidate[0]) == source_file]
        names.append(best(own or candidates))
    first = names[0]
    if len(bits) == first[3] and all(name[1] == first[1] for name in names):
        return first[1]
    if all(name[1] == first[1] for name in names):
        indices = [name[2] for name in names]
        if len(indices) == 1:
            return f"{first[1]}[{indices[0]}]"
        return f"{first[1]}[{max(indices)}:{min(indices)}]"
    return first[1] + "..."


def bit_name(bit):
    candidates = bit_names.get(bit, [])
    if not candidates:
        return f"bit {bit}"
    scope, name, index, width, is_port = best(candidates)
    return name if width == 1 else f"{name}[{index}]"


# Sort the cells
registers = {}
logic_inputs = {}
drivers = {}
clock_gates = {}
rams = {}
for name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    connections = cell.get("connections", {})
    if kind == "$scopeinfo":
        continue
    if kind in REGISTER_TYPES or kind in ASYNC_TYPES:
        registers[name] = cell
    elif kind == CLOCK_GATE:
        clock_gates[name] = cell
    elif kind == RAM:
        rams[name] = cell
    elif kind.startswith("$_") and "DFF" not in kind and "DLATCH" not in kind and "SR_" not in kind:
        logic_inputs[name] = [bit for port, bits in connections.items() if directions.get(port) == "input"
                              for bit in bits if isinstance(bit, int)]
    else:
        give_up(f"cell {name} of unexpected type {kind}")
    for port, bits in connections.items():
        if directions.get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = name
say(f"{len(cells)} cells: {len(registers)} registers, {len(logic_inputs)} gates, "
    f"{len(clock_gates)} clock gates, {len(rams)} RAMs")

# Name the registers and find their groups
names = {}
scopes = {}
for name, cell in registers.items():
    if is_netlist:
        # Take the library cell's instance, which synthesis names after the register
        instance = ".".join(cell["attributes"].get("hdlname", name).split(" ")[:-1])
        names[name] = instance[:-len("_reg")] if instance.endswith("_reg") else instance
    else:
        source_file = file_of(cell["attributes"].get("src", ""))
        names[name] = register_name(cell["connections"]["Q"], source_file)
    scopes[name] = names[name].rpartition(".")[0]
for name in list(clock_gates) + list(rams):
    names[name] = name
groups = sorted({scopes[name] for name, cell in registers.items() if cell["type"] in ASYNC_TYPES})
if not groups:
    give_up("no register with an asynchronous clear or load")


def group_of(scope):
    for group in groups:
        if scope == group or scope.startswith(group + "."):
            return group
    return None


# Seed the cones
# Each bit maps a group to the fewest cells from one of the group's sources,
# and that source's bit.
empty = {}
seeds = {}
for name, cell in registers.items():
    if cell["type"] in ASYNC_TYPES:
        for bit in cell["connections"]["Q"]:
            seeds[bit] = {group_of(scopes[name]): (0, names[name] if is_netlist else bit_name(bit))}
say(f"{len(seeds)} asynchronous sources in {len(groups)} groups: {', '.join(groups)}")

# Trace the cones back to flops, ports and black boxes
cones = {}


def cone(start):
    if not isinstance(start, int):
        return empty
    stack = [start]
    open_bits = set()
    while stack:
        bit = stack[-1]
        if bit in cones:
            stack.pop()
            continue
        driver = drivers.get(bit)
        if driver not in logic_inputs:
            cones[bit] = seeds.get(bit, empty)
            stack.pop()
            continue
        waiting = [other for other in logic_inputs[driver] if other not in cones]
        if waiting:
            if bit in open_bits:
                give_up(f"combinational loop through {bit_name(bit)}")
            open_bits.add(bit)
            for other in waiting:
                if other in open_bits:
                    give_up(f"combinational loop through {bit_name(other)}")
            stack.extend(waiting)
            continue
        reach = {}
        for other in logic_inputs[driver]:
            for key, (count, source) in cones[other].items():
                if key not in reach or count + 1 < reach[key][0]:
                    reach[key] = (count + 1, source)
        cones[bit] = reach or empty
        open_bits.discard(bit)
        stack.pop()
    return cones[start]


def reaching(ports, allow_direct_data):
    # Keep the fewest cells per group over every bit of the ports
    reached = {}
    for port, bits in ports:
        for bit in bits:
            for group, (count, source) in cone(bit).items():
                if count == 0 and allow_direct_data and port == "D":
                    continue
                if group not in reached or count < reached[group][0]:
                    reached[group] = (count, source)
    return reached


# Find the registers behind each clock gate
gated = {}
for name, cell in clock_gates.items():
    gated[cell["connections"]["GCLK"][0]] = name
gate_members = {name: [] for name in clock_gates}
register_bits = {}
for name, cell in registers.items():
    gate = gated.get(cell["connections"]["CLK"][0])
    if gate is not None:
        gate_members[gate].append(name)
    for index, bit in enumerate(cell["connections"]["Q"]):
        register_bits[bit] = (name, index)
say(f"{sum(len(members) for members in gate_members.values())} registers behind clock gates")


# Evaluate a group's reset
# A value is 0, 1 or None for unknown.
def parameter_bit(cell, parameter, index):
    text = cell["parameters"].get(parameter, "")
    if index >= len(text) or text[-1 - index] not in "01":
        return None
    return int(text[-1 - index])


def gate_value(kind, inputs):
    a = inputs.get("A")
    b = inputs.get("B")
    if kind == "$_NOT_":
        return None if a is None else 1 - a
    if kind == "$_BUF_":
        return a
    if kind == "$_MUX_":
        select = inputs.get("S")
        if select is not None:
            return b if select else a
        return a if a == b else None
    if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        b = None if b is None else (1 - b if kind == "$_ANDNOT_" else b)
        result = 0 if 0 in (a, b) else (1 if (a, b) == (1, 1) else None)
    elif kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        b = None if b is None else (1 - b if kind == "$_ORNOT_" else b)
        result = 1 if 1 in (a, b) else (0 if (a, b) == (0, 0) else None)
    elif kind in ("$_XOR_", "$_XNOR_"):
        result = None if None in (a, b) else a ^ b
    else:
        return None
    if result is not None and kind in ("$_NAND_", "$_NOR_", "$_XNOR_"):
        result = 1 - result
    return result


def next_value(cell, index, value_of):
    # Take the sync reset, then the enable, then the data
    kind = cell["type"]
    connections = cell["connections"]
    data = value_of(connections["D"][index])
    if "EN" in connections:
        enable = value_of(connections["EN"][0])
        if enable is not None:
            enable = int(enable == parameter_bit(cell, "EN_POLARITY", 0))
        if enable == 0 or (enable is None and kind != "$sdffce"):
            data = None
        if kind == "$sdffce" and enable != 1:
            return None
    for reset_port, polarity, reset_value in (("SRST", "SRST_POLARITY", "SRST_VALUE"),
                                               ("ARST", "ARST_POLARITY", "ARST_VALUE")):
        if reset_port in connections:
            reset = value_of(connections[reset_port][0])
            cleared_value = parameter_bit(cell, reset_value, index)
            if reset == parameter_bit(cell, polarity, 0):
                return cleared_value
            if reset is None and data != cleared_value:
                return None
    if kind not in REGISTER_TYPES | {"$adff", "$adffe"}:
        return None
    return data


values = {group: {} for group in groups}


def value(start, group):
    memo = values[group]
    stack = [start]
    open_bits = set()
    while stack:
        bit = stack[-1]
        if not isinstance(bit, int):
            memo[bit] = int(bit) if bit in ("0", "1") else None
        if bit in memo:
            stack.pop()
            continue
        driver = drivers.get(bit)
        if driver in logic_inputs:
            connections = cells[driver]["connections"]
            needed = [bits[0] for port, bits in connections.items() if port != "Y"]
        elif bit in register_bits and group_of(scopes[register_bits[bit][0]]) == group:
            cell = registers[register_bits[bit][0]]
            if cell["type"] in ASYNC_TYPES:
                memo[bit] = parameter_bit(cell, "ARST_VALUE", register_bits[bit][1])
                stack.pop()
                continue
            needed = [bits[register_bits[bit][1] if port in ("D", "Q") else 0]
                      for port, bits in cell["connections"].items() if port not in ("CLK", "Q")]
        else:
            memo[bit] = None
            stack.pop()
            continue
        waiting = [other for other in needed if other not in memo]
        if any(other in open_bits for other in waiting):
            memo[bit] = None
        elif waiting:
            open_bits.add(bit)
            stack.extend(waiting)
            continue
        elif driver in logic_inputs:
            memo[bit] = gate_value(cells[driver]["type"], {port: memo[bits[0]] for port, bits in connections.items()
                                                           if port != "Y"})
        else:
            memo[bit] = next_value(cell, register_bits[bit][1], lambda other: memo[other])
        open_bits.discard(bit)
        stack.pop()
    return memo[start]


def is_cleared(name, group):
    cell = registers[name]
    if cell["type"] in ASYNC_TYPES and group_of(scopes[name]) == group:
        return True
    gate = gated.get(cell["connections"]["CLK"][0])
    if gate is not None and value(clock_gates[gate]["connections"]["ENA"][0], group) != 1:
        return False
    return all(next_value(cell, index, lambda bit: value(bit, group)) is not None
               for index in range(len(cell["connections"]["Q"])))


def is_allowed(name, group):
    if name in registers:
        return is_cleared(name, group)
    if name in clock_gates:
        members = gate_members[name]
        return bool(members) and all(is_cleared(member, group) for member in members)
    return False


# List the checked pins of every element
elements = []
for name, cell in registers.items():
    elements.append((name, [(port, cell["connections"][port]) for port in CHECKED_PORTS if port in cell["connections"]]))
for name, cell in clock_gates.items():
    elements.append((name, [("ENA", cell["connections"]["ENA"])]))
for name, cell in rams.items():
    elements.append((name, [(port, cell["connections"][port]) for port in RAM_PORTS]))
if not elements:
    give_up("no element to check")

# Check every element
say(f"checking {len(elements)} elements")
failures = []
reached_count = 0
reach_by_group = {group: [0, 0] for group in groups}
for name, ports in elements:
    reached = reaching(ports, name in registers)
    reached_count += bool(reached)
    for group, (count, source) in sorted(reached.items()):
        reach_by_group[group][0] += 1
        if not is_allowed(name, group):
            reach_by_group[group][1] += 1
            failures.append((group, names[name], source, count))
for group, (group_reached, group_failed) in reach_by_group.items():
    say(f"{group} reaches {group_reached} elements, {group_failed} of them not cleared by it")

# Join the failing bits of each register
# A netlist has one flop per bit, and a line per bit would bury the report.
words = {}
for group, element, source, count in failures:
    match = re.fullmatch(r"(.*)\[(\d+)\]", element)
    base, index = (match.group(1), int(match.group(2))) if match else (element, None)
    word = words.setdefault((group, base), {"indices": [], "count": count, "source": source})
    if index is not None:
        word["indices"].append(index)
    if count < word["count"]:
        word["count"] = count
        word["source"] = source

# Report
for (group, base), word in sorted(words.items()):
    indices = sorted(word["indices"])
    element = base
    if len(indices) == 1:
        element = f"{base}[{indices[0]}]"
    elif indices and indices[-1] - indices[0] + 1 == len(indices):
        element = f"{base}[{indices[-1]}:{indices[0]}]"
    elif indices:
        element = f"{base}[{len(indices)} bits]"
    print(f"FAIL {prefix}.{group}.{element} reached by {word['source']} through {word['count']} cells, "
          f"not cleared by that reset")
say(f"finished in {time.time() - start:.0f} s")
if failures:
    print(f"{prefix}: {len(failures)} failures, {len(elements)} elements checked, {reached_count} reached")
    sys.exit(1)
print(f"PASS {prefix}.all {len(elements)} elements checked, {reached_count} reached and cleared")
