"""Hand-off scan chains against the netlist"""

import os
import re
import sys
from collections import defaultdict

from handoff_report import Report

# Cells that pass a signal from A to Y, and those of them that invert it
BUFFER = re.compile(r"(BUF|HB\d|INV|CKINV)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
SCAN_FLOP = re.compile(r"SDF\w*")
LATCH = re.compile(r"(DLL|DHL)\w*")
CLOCK_GATE = re.compile(r"ICG\w*")
CLOCK_PORTS = ("clk", "axi_clk", "tck")
SEARCH_LIMIT = 10000

report = Report("handoff chains")
failures = report.failures
fail = report.fail
stop = report.stop


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} and {net: [(instance, pin)]} of module atu."""
    text = report.read_text(path)
    body = re.search(r"^module atu\b.*?^endmodule", text, re.S | re.M)
    if not body:
        stop(f"no module atu in {path}")
    instances = {}
    connections = defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
    for match in statement.finditer(body.group(0)):
        cell, name, ports = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        pins = {}
        for pin_name, net in pin.findall(ports):
            net = plain(net)
            pins[pin_name] = net
            connections[net].append((name, pin_name))
        instances[name] = (cell, pins)
    if not instances:
        stop(f"no instances in module atu of {path}")
    return instances, connections


def next_element(instances, connections, start_net):
    """Follow buffers from a net to the scan inputs, latch inputs and scan outputs that it reaches."""
    found = []
    pending = [(start_net, 0)]
    seen = {start_net}
    while pending:
        net, inversions = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for name, pin in connections.get(net, ()):
            cell = instances[name][0]
            if pin == "A" and BUFFER.fullmatch(cell):
                output = instances[name][1].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    pending.append((output, inversions + bool(INVERTER.fullmatch(cell))))
            elif pin == "SI" and SCAN_FLOP.fullmatch(cell):
                found.append(("flop", name, inversions))
            elif pin == "D" and LATCH.fullmatch(cell):
                found.append(("lockup", name, inversions))
        if len(seen) > SEARCH_LIMIT:
            stop(f"search from {start_net} passes more than {SEARCH_LIMIT} buffered nets")
    return found


def clock_root(instances, drivers, net):
    """Trace a clock net back through buffers and clock gates to its port."""
    for _ in range(200):
        if net in CLOCK_PORTS:
            return net
        if net not in drivers:
            return None
        name, pin = drivers[net]
        cell, pins = instances[name]
        if pin == "Y" and BUFFER.fullmatch(cell):
            net = pins.get("A")
        elif pin == "GCLK" and CLOCK_GATE.fullmatch(cell):
            net = pins.get("CLK")
        else:
            return None
    return None


def read_chain_file(path):
    if not os.path.isfile(path):
        stop(f"{path} not found")
    chains = defaultdict(list)
    columns = None
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if columns is None:
                columns = {name: index for index, name in enumerate(fields)}
                for name in ("chain", "position", "kind", "instance", "clock", "scan_in", "scan_out"):
                    if name not in columns:
                        stop(f"{path} has no column {name}")
                continue
            if len(fields) != len(columns):
                stop(f"unparsed line in {path}: {line.strip()}")
            row = {name: fields[index] for name, index in columns.items()}
            chains[int(row["chain"])].append(row)
    if not chains:
        stop(f"no chains in {path}")
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains


def main():
    netlist_file, chain_file = sys.argv[1:3]

    # Read the netlist and the chain file
    instances, connections = read_netlist(netlist_file)
    print(f"handoff chains: {len(instances)} instances read from {netlist_file}")
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                drivers[net] = (name, pin)
    chains = read_chain_file(chain_file)
    print(f"handoff chains: {len(chains)} chains, {sum(len(rows) for rows in chains.values())} elements in {chain_file}")

    # Trace every chain from its scan input through the netlist
    traced_flops = set()
    scan_in_ports = sorted((net for net in connections if re.fullmatch(r"scan_in\[\d+\]", net)),
                           key=lambda net: int(net[8:-1]))
    if len(scan_in_ports) != len(chains):
        fail(f"the netlist has {len(scan_in_ports)} scan inputs, the chain file {len(chains)} chains")
    for port in scan_in_ports:
        index = int(port[8:-1])
        rows = chains.get(index, [])
        traced = []
        net = port
        while True:
            found = next_element(instances, connections, net)
            if len(found) != 1:
                fail(f"chain {index}: after {traced[-1][1] if traced else port} the scan path reaches "
                     f"{len(found)} elements: {[item[1] for item in found][:5]}")
                break
            kind, name, inversions = found[0]
            if inversions % 2:
                fail(f"chain {index}: an odd number of inverters lies before {name}")
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index}: ends at {name}")
                break
            traced.append((kind, name))
            if name in traced_flops:
                fail(f"chain {index}: {name} is reached twice")
                break
            traced_flops.add(name)
            net = instances[name][1].get("QN" if kind == "flop" else "Q")
            if net is None:
                fail(f"chain {index}: {name} has no connected {'QN' if kind == 'flop' else 'Q'}")
                break

        # Compare order, kind, clock and ports with the chain file
        listed = [(row["kind"], row["instance"]) for row in rows]
        if listed != traced:
            for position, (want, got) in enumerate(zip(listed, traced)):
                if want != got:
                    fail(f"chain {index} position {position}: chain file {want[1]} ({want[0]}), netlist {got[1]} ({got[0]})")
                    break
            else:
                fail(f"chain {index}: chain file lists {len(listed)} elements, netlist has {len(traced)}")
            continue
        wrong = []
        for row in rows:
            clock = clock_root(instances, drivers, instances[row["instance"]][1].get("CLK", ""))
            if clock != row["clock"] or row["scan_in"] != port or row["scan_out"] != f"scan_out[{index}]":
                wrong.append(f"{row['instance']} clock {clock} ports {row['scan_in']} {row['scan_out']}")
        for text in wrong[:5]:
            fail(f"chain {index}: chain file row disagrees with the netlist: {text}")
        if not wrong:
            print(f"     chain {index}: {len(rows)} elements in netlist order from {port} to scan_out[{index}]")

    # Find scan flops that no chain reaches
    loose = sorted(name for name, (cell, _) in instances.items()
                   if SCAN_FLOP.fullmatch(cell) and name not in traced_flops)
    for name in loose[:10]:
        fail(f"scan flop {name} is on no chain")

    if not failures:
        print(f"PASS {len(traced_flops)} chain elements in the netlist's order, clocks and ports")
    report.finish()


if __name__ == "__main__":
    main()
