#!/usr/bin/env python3
"""Functional ECO logic"""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1
SPARE_NAME = re.compile(r"^spare_[0-9]+_[a-z0-9]+_[0-9]+$")

# Gate types that the spare islands hold, as the logic optimizer names them, with their pins
SPARE_KINDS = {
    "$_NOT_": ("inv", {"A": "A"}),
    "$_NAND_": ("nand2", {"A": "A", "B": "B"}),
    "$_NOR_": ("nor2", {"A": "A", "B": "B"}),
    "$_XOR_": ("xor2", {"A": "A", "B": "B"}),
    "$_AOI4_": ("aoi22", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
    "$_OAI4_": ("oai22", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}


def say(text):
    print(f"eco logic: {text}", flush=True)


def fail(text):
    print(f"eco logic: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty: pin directions, output functions and whether a cell holds state
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*([\w]+)\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            name = match.group(1)
            pins = {}
            functions = {}
            pin_starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                pins[pin_match.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                if function:
                    functions[pin_match.group(1)] = function.group(1)
            flop = bool(re.search(r"^\s*(ff|latch)\s*\(", body, re.M))
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            other = not flop and (bool(re.search(r"clock_gating_integrated_cell|statetable", body))
                                  or any(pin not in functions for pin in outputs))
            kind = "flop" if flop else ("other" if other else "logic")
            cells[name] = {"pins": pins, "functions": functions, "kind": kind, "state": kind != "logic"}
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    text = re.sub(r"(?<![\w])1(?![\w])", "MASK", text)
    text = re.sub(r"(?<![\w])0(?![\w])", "ZERO", text)
    return text


def verilog_expression(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(?<![\w])1(?![\w])", "1'b1", text)
    text = re.sub(r"(?<![\w])0(?![\w])", "1'b0", text)
    return re.sub(r"[A-Za-z_]\w*", lambda match: names.get(match.group(0), match.group(0)), text)


# Gate-level netlist: instances with their pins and nets
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.find(");") + 2:]
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            cell = match.group(1)
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)):
                if net:
                    pins[pin] = plain(net)
            library = cells.get(cell)
            if library is None and not pins:
                continue
            self.instances[name] = (cell, pins)
            if library is None:
                fail(f"no Liberty view of {cell} ({name})")
            for pin, net in pins.items():
                direction = library["pins"].get(pin, "input")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        say(f"read {len(self.instances)} instances from {path}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def random_word(key):
    digest = hashlib.sha256(key.encode()).digest()
    value = int.from_bytes(digest, "little")
    word = 0
    for chunk in range(VECTORS // 256):
        word |= value << (256 * chunk)
        value = int.from_bytes(hashlib.sha256(digest + chunk.to_bytes(4, "little")).digest(), "little")
    return word & MASK


# Values of every net over random register states, macro outputs and inputs
class Simulation:
    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.values = {}
        self.compiled = {}

    def state_cell(self, cell):
        return self.cells[cell]["state"]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = self.held.get(current, random_word("input:" + current))
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.netlist.instances[name]
            if cell not in self.cells:
                fail(f"no Liberty view of {cell}")
            if self.cells[cell]["kind"] == "flop":
                state = random_word("state:" + name)
                self.values[current] = ~state & MASK if pin == "QN" else state
                stack.pop()
                continue
            if self.cells[cell]["kind"] == "other":
                self.values[current] = random_word("output:" + name + "/" + pin)
                stack.pop()
                continue
            function = self.cells[cell]["functions"][pin]
            inputs = re.findall(r"[A-Za-z_]\w*", function)
            missing = [pins[name_in] for name_in in inputs if name_in in pins and pins[name_in] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(function), key[0], "eval")
            scope = {"MASK": MASK, "ZERO": 0}
            for name_in in inputs:
                if name_in in pins:
                    scope[name_in] = self.values[pins[name_in]]
                else:
                    scope[name_in] = 0
            self.values[current] = eval(self.compiled[key], scope) & MASK
            stack.pop()
        return self.values[net]


def data_net(netlist, name, cells):
    cell, pins = netlist.instances[name]
    if cells[cell]["kind"] != "flop" or "D" not in pins:
        return None
    return pins["D"]


def registers(netlist, cells):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        net = data_net(netlist, name, cells)
        if net is not None:
            found[name] = net
    return found


def main():
    parser = argparse.ArgumentParser(description="Find the registers whose next state changed and the logic that they need")
    parser.add_argument("--base", required=True, help="netlist of the signed-off layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched sources")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--hold", default="scan_en=0", help="inputs held at a value, as NAME=0,NAME=1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    cells = read_liberty(arguments.liberty)
    say(f"read {len(cells)} cells from {len(arguments.liberty)} Liberty files")
    held = {}
    for item in filter(None, arguments.hold.split(",")):
        name, value = item.split("=")
        held[name] = MASK if value == "1" else 0

    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    base_sim = Simulation(base, cells, held)
    patched_sim = Simulation(patched, cells, held)

    # Compare the next state of every register that both netlists hold
    base_registers = {name: net for name, net in registers(base, cells).items() if not SPARE_NAME.match(name)}
    patched_registers = registers(patched, cells)
    only_patched = sorted(set(patched_registers) - set(base_registers))
    only_base = sorted(set(base_registers) - set(patched_registers))
    if only_patched:
        fail(f"{len(only_patched)} registers of the patched netlist are not in the layout (first {only_patched[0]}); a new register needs a spare flop, which this script does not wire")
    if only_base:
        say(f"{len(only_base)} registers of the layout are not in the patched netlist (first {only_base[0]})")
    changed = []
    for name in sorted(patched_registers):
        if base_sim.value(base_registers[name]) != patched_sim.value(patched_registers[name]):
            changed.append(name)
    say(f"{len(patched_registers)} registers compared over {VECTORS} random states, {len(changed)} with a changed next state")
    for name in changed:
        say(f"changed register {name}")
    if not changed:
        fail("no register changed, so the patch needs no ECO or the netlists are the same")

    # Index the layout's nets by their value, to find what the new logic can reuse
    by_value = {}
    for net in list(base.driver) + list(base.loads):
        if net in by_value.get(base_sim.value(net), ()):
            continue
        driver = base.driver.get(net)
        if driver and SPARE_NAME.match(driver[0]):
            continue
        by_value.setdefault(base_sim.value(net), []).append(net)

    # Walk each changed register's new cone back to nets that the layout already has
    leaves = {}
    gates = {}
    for name in changed:
        stack = [patched_registers[name]]
        while stack:
            net = stack.pop()
            if net in leaves or net in gates:
                continue
            value = patched_sim.value(net)
            if value in (0, MASK):
                leaves[net] = ("const", "1" if value else "0", [])
                continue
            if value in by_value and net != patched_registers[name]:
                leaves[net] = ("net", "", by_value[value])
                continue
            inverted = ~value & MASK
            if inverted in by_value and net != patched_registers[name]:
                leaves[net] = ("inverted", "", by_value[inverted])
                continue
            driver = patched.driver.get(net)
            if driver is None or patched_sim.state_cell(patched.instances[driver[0]][0]):
                fail(f"{net} of the new logic has no counterpart in the layout")
            cell, pins = patched.instances[driver[0]]
            gates[net] = (cell, driver[1], pins)
            function = cells[cell]["functions"][driver[1]]
            for name_in in re.findall(r"[A-Za-z_]\w*", function):
                if name_in in pins:
                    stack.append(pins[name_in])
    say(f"new logic: {len(gates)} gates of the patched netlist over {len(leaves)} nets that the layout has")

    # Write the new logic as a small module and map it onto the spare gate types
    ports = {}
    lines = []
    for index, (net, (kind, constant, candidates)) in enumerate(sorted(leaves.items())):
        ports[net] = f"leaf_{index}"
    wire_names = {net: f"node_{index}" for index, net in enumerate(sorted(gates))}
    outputs = {name: f"next_{index}" for index, name in enumerate(changed)}

    def signal(net):
        if net in wire_names:
            return wire_names[net]
        kind, constant, candidates = leaves[net]
        if kind == "const":
            return f"1'b{constant}"
        if kind == "inverted":
            return f"~{ports[net]}"
        return ports[net]

    for net, (cell, pin, pins) in sorted(gates.items()):
        names = {name_in: signal(pins[name_in]) for name_in in pins if pins[name_in] in wire_names or pins[name_in] in leaves}
        lines.append(f"  assign {wire_names[net]} = {verilog_expression(cells[cell]['functions'][pin], names)};")
    for name in changed:
        lines.append(f"  assign {outputs[name]} = {signal(patched_registers[name])};")
    used_leaves = [net for net in sorted(leaves) if leaves[net][0] != "const"]
    header = ", ".join([f"input {ports[net]}" for net in used_leaves] + [f"output {outputs[name]}" for name in changed])
    source = os.path.join(arguments.work, "eco_logic.v")
    with open(source, "w") as handle:
        handle.write(f"module eco_logic({header});\n")
        handle.write("\n".join(f"  wire {wire};" for wire in wire_names.values()) + "\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")
    mapped = os.path.join(arguments.work, "eco_logic.json")
    script = (f"read_verilog {source}; synth -top eco_logic -flatten; "
              f"abc -g NAND,NOR,XOR,AOI4,OAI4; opt_clean -purge; stat; write_json {mapped}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"logic mapping failed: {result.stderr.strip()[-400:]}")
    with open(mapped) as handle:
        module = json.load(handle)["modules"]["eco_logic"]

    # Name every bit of the mapped module by a layout net, a new net or a constant
    bit_name = {}
    for port, data in module["ports"].items():
        for bit in data["bits"]:
            if isinstance(bit, int):
                bit_name[bit] = port
    plan = []
    new_nets = {}

    def net_of(bit):
        if bit in ("0", "1"):
            return f"const:{bit}"
        name = bit_name.get(bit)
        if name and name.startswith("leaf_"):
            net = used_leaves[int(name.split("_")[1])]
            return "net:" + "|".join(leaves[net][2][:8])
        if bit not in new_nets:
            new_nets[bit] = f"eco_net_{len(new_nets)}"
        return "new:" + new_nets[bit]

    output_bits = {}
    for name in changed:
        bits = module["ports"][outputs[name]]["bits"]
        output_bits[name] = bits[0]
    counts = {}
    for cell_name, cell in sorted(module["cells"].items()):
        if cell["type"] not in SPARE_KINDS:
            fail(f"mapped cell type {cell['type']} has no spare")
        kind, pin_map = SPARE_KINDS[cell["type"]]
        counts[kind] = counts.get(kind, 0) + 1
        connections = [f"{pin_map[pin]}={net_of(bits[0])}" for pin, bits in sorted(cell["connections"].items()) if pin != "Y"]
        output = net_of(cell["connections"]["Y"][0])
        plan.append(f"gate\t{kind}\tY={output}\t" + "\t".join(connections))
    for name in changed:
        plan.append(f"register\t{name}\tD\t{net_of(output_bits[name])}")
    with open(arguments.plan, "w") as handle:
        handle.write("# Generated by flow/eco_logic.py: new logic of the changed registers, on spare gate types\n")
        handle.write("\n".join(plan) + "\n")
    say("spare gates needed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    say(f"plan written to {arguments.plan}")


if __name__ == "__main__":
    main()
