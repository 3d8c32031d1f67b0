#!/usr/bin/env python3
"""Stuck-at coverage by fault sampling, and the scan patterns that go with it"""

import argparse
import concurrent.futures
import multiprocessing
import os
import pickle
import re
import subprocess
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atpg_design as design  # noqa: E402
import atpg_emit as emit  # noqa: E402
import atpg_faults as faults_module  # noqa: E402
import atpg_sat as sat  # noqa: E402
from atpg_graph import HELD_INPUTS, KNOWN, MACRO, Graph  # noqa: E402

W = 64

# Proofs in turn: the capture frame, then a shift frame, first with the macros' read data and the
# unknown registers unknown, then with them free
PROOF_ORDER = (("capture", "unknown"), ("shift", "unknown"), ("capture", "free"), ("shift", "free"))
GENERATOR = "scripts/atpg.py"
WRITE_DATA = re.compile(r"^(wd|wdata)_in$")
READ_DATA = re.compile(r"^(rd|rdata)_out$")
CROSSCHECK_NODES = 1500
CROSSCHECK_SECONDS = 120
PROOF_CONTEXT = None


def say(text):
    print("atpg: " + text, flush=True)


def fail(text):
    print("atpg: FAIL: " + text, file=sys.stderr, flush=True)
    sys.exit(1)


def read_chains(path):
    rows = []
    header = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                for column in ("chain", "position", "kind", "instance", "clock"):
                    if column not in header:
                        fail("no column %s in the chain definition %s" % (column, path))
                continue
            row = dict(zip(header, fields))
            row["instance"] = design.strip_name(row["instance"])
            rows.append(row)
    return rows


def read_state(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[2] not in ("0", "1", "x"):
                fail("unreadable line in the test-mode state %s: %s" % (path, line.strip()))
            values[fields[0]] = None if fields[2] == "x" else int(fields[2])
    if not values:
        fail("no register in the test-mode state " + path)
    return values


def save(work, name, data):
    with open(os.path.join(work, name), "wb") as handle:
        pickle.dump(data, handle, protocol=pickle.HIGHEST_PROTOCOL)


def load(work, name):
    path = os.path.join(work, name)
    if not os.path.exists(path):
        fail("%s not found; run the earlier step first" % path)
    with open(path, "rb") as handle:
        return pickle.load(handle)


# Chains as the tester sees them

def chain_layout(graph, chains):
    """Flops of each chain from scan_in, with the inversion of each hop checked against the netlist"""
    layout = {}
    for row in sorted((row for row in chains if row["kind"] == "flop"),
                      key=lambda row: (int(row["chain"]), int(row["position"]))):
        layout.setdefault(int(row["chain"]), []).append(row)
    result = {}
    for chain, rows in sorted(layout.items()):
        hops = []
        previous = ("port", rows[0].get("scan_in", "scan_in[%d]" % chain))
        for row in rows:
            instance = graph.instances[row["instance"]]
            start, inversions = graph.scan_path(graph.net_of(instance, "SI"))
            if start != (previous if previous[0] == "port" else ("flop", previous[1])):
                fail("chain %d: the scan path into %s starts at %s, the definition says %s"
                     % (chain, row["instance"], start, previous))
            hops.append(inversions % 2)
            previous = ("flop", row["instance"])
        out_port = rows[0].get("scan_out", "scan_out[%d]" % chain)
        start, inversions = graph.scan_path(out_port)
        if start != previous:
            fail("chain %d: %s is driven from %s, not from its last flop" % (chain, out_port, start))
        result[chain] = {"flops": [graph.flop_index[row["instance"]] for row in rows], "hops": hops,
                         "out": inversions % 2, "scan_in": rows[0].get("scan_in"), "scan_out": out_port}
    return result


def inversions_before(layout):
    """Inversions between scan_in and each flop of a chain, in the sense of Q"""
    parity = 0
    prefix = []
    for hop in layout["hops"]:
        parity ^= hop
        prefix.append(parity)
    return prefix


def serial_load(layout, state_bits, length):
    """scan_in characters for one chain, given the Q-sense state of its flops; a chain shorter than the
    shift takes 0 in the first cycles, which leave it before the load ends"""
    flops = layout["flops"]
    count = len(flops)
    prefix = inversions_before(layout)
    return "0" * (length - count) + "".join(str(state_bits[flops[count - 1 - cycle]] ^ prefix[count - 1 - cycle])
                                            for cycle in range(count))


def serial_unload(layout, values, length):
    """Expected scan_out characters for one chain, given the Q-sense state after capture; a chain shorter
    than the shift shows the next load's first bits in the last cycles, which are not compared"""
    flops = layout["flops"]
    count = len(flops)
    prefix = inversions_before(layout)
    characters = []
    for cycle in range(count):
        position = count - 1 - cycle
        value = values[flops[position]]
        if value is None:
            characters.append("X")
        else:
            characters.append(str(value ^ prefix[count - 1] ^ prefix[position] ^ layout["out"]))
    return "".join(characters) + "X" * (length - count)


# prepare

def prepare(options):
    start = time.time()
    work = options.work
    os.makedirs(work, exist_ok=True)
    say("netlist %s" % options.netlist)
    netlist = design.Netlist(options.netlist)
    masters = {design.base_name(master) for master, _, _ in netlist.instances
               if not master.startswith(design.MACROS)}
    cells = design.read_liberty(design.liberty_paths(options.platform), masters)
    missing = sorted(masters - set(cells))
    if missing:
        fail("no Liberty function for %s" % ", ".join(missing))
    chains = read_chains(options.chains)
    state_values = read_state(options.state)
    graph = Graph(netlist, cells, chains, state_values)
    for problem in graph.problems:
        say("problem: " + problem)
    if graph.problems:
        fail("%d problems in the clock network" % len(graph.problems))
    if graph.unknown_register_pins:
        fail("%d registers outside the chains have no test-mode state, first %s"
             % (len(graph.unknown_register_pins), graph.unknown_register_pins[0]))
    say("%d instances, %d nodes, %d scan flops, %d inputs, %d outputs, %d clock cells"
        % (len(graph.instances), len(graph.nodes), len(graph.scan_flops), len(graph.inputs),
           len(graph.outputs), len(graph.clock_cells)))
    expected = options.flops or sum(1 for row in chains if row["kind"] == "flop")
    if len(graph.scan_flops) != expected:
        fail("%d scan flops in the chains, expected %d" % (len(graph.scan_flops), expected))
    layout = chain_layout(graph, chains)
    lengths = sorted(len(chain["flops"]) for chain in layout.values())
    say("%d chains of %s flops traced from scan_in to scan_out through the netlist"
        % (len(layout), lengths[0] if lengths[0] == lengths[-1] else "%d to %d" % (lengths[0], lengths[-1])))

    # Registers outside the chains that a capture would change lose their state
    values = graph.ternary()
    unstable = []
    for name, instance in graph.instances.items():
        if instance["kind"] not in ("flop", "flop_unchained", "async_flop"):
            continue
        root = graph.clock_nets.get(graph.net_of(instance, "CLK"))
        if root not in ("clk", "axi_clk"):
            continue
        data = graph.net_of(instance, "D")
        node = graph.data_node.get(data)
        value = values[node] if node is not None else (int(data[3]) if data and data[3:4] in ("0", "1") else None)
        if graph.register_state.get(name) is not None and value != graph.register_state[name]:
            unstable.append(name)
    if unstable:
        say("%d clocked registers outside the chains may change in a capture, taken as unknown: %s"
            % (len(unstable), ", ".join(unstable[:5])))
        for name in unstable:
            state_values[name] = None
        graph = Graph(netlist, cells, chains, state_values)
        values = graph.ternary()

    # Fault universe, classes and sample
    universe = faults_module.universe(graph)
    classes = faults_module.collapse(graph, universe)
    say("fault universe: %d stuck-at faults at %d pins, %d classes after collapsing"
        % (len(universe), len(universe) // 2, len(classes)))
    sample, unit_sizes, unit_counts = faults_module.sample(classes, options.sample, options.seed)
    say("sample: %d classes drawn with seed %d over %d units" % (len(sample), options.seed, len(unit_sizes)))

    # Structural classes and observation cones
    injections_all = emit.Injections(graph, {})
    records = []
    simulated = {}
    for representative in sample:
        name, pin, value = representative
        record = {"instance": name, "pin": pin, "stuck": value, "unit": faults_module.unit_of(name),
                  "size": len(classes[representative]), "class": None, "reason": "", "pattern": "-"}
        instance = graph.instances[name]
        if not instance["pins"].get(pin):
            record.update({"class": "UD", "reason": "unused: pin unconnected"})
            records.append(record)
            continue
        nodes = emit.affected_nodes(graph, injections_all, representative)
        extra = emit.observations_using_pin(graph, name, pin) if instance["kind"] == "scan_flop" else []
        reached, cone = graph.fault_observations(nodes, extra)
        if not reached:
            sinks = graph.sinks_reached(cone)
            if instance["directions"][pin] == "input" and not nodes:
                sinks |= {"register"} if instance["kind"] in ("flop", "flop_unchained", "async_flop") else set()
            if "macro" in sinks:
                record.update({"class": "AU", "reason": "macro input: reaches only macro inputs"})
            elif "register" in sinks:
                record.update({"class": "AU", "reason": "non-scan register: reaches only registers outside the chains"})
            else:
                record.update({"class": "UD", "reason": "unused: reaches no scan flop or output"})
            records.append(record)
            continue
        record["fault_id"] = len(simulated) + 1
        record["observations"] = sorted(reached)
        simulated[record["fault_id"]] = representative
        records.append(record)
    say("%d sampled faults reach a scan flop or output, %d do not" % (len(simulated), len(records) - len(simulated)))
    _, observed = graph.macro_dependence()
    say("%d of %d flop next states and outputs depend on macro read data in test mode"
        % (sum(1 for value in observed if value == MACRO), len(observed)))

    injections = emit.Injections(graph, simulated)
    emit.write_model(graph, injections, os.path.join(work, "fault_model.sv"), GENERATOR)
    write_cones(work, records)
    save(work, "design.pickle", {"graph": graph, "layout": layout, "records": records, "simulated": simulated,
                                 "values": values, "unit_sizes": unit_sizes, "unit_counts": unit_counts,
                                 "universe": len(universe), "classes": len(classes), "options": vars(options)})
    write_random_words(work, graph, options, len(simulated))
    say("prepared in %.0f s" % (time.time() - start))


def write_cones(work, records):
    starts = []
    entries = []
    targets = [r for r in records if "fault_id" in r]
    for record in targets:
        starts.append(len(entries))
        entries += record["observations"]
    starts.append(len(entries))
    with open(os.path.join(work, "cone_start.hex"), "w") as handle:
        handle.write("".join("%08x\n" % value for value in [0] + starts))
    with open(os.path.join(work, "cone_entries.hex"), "w") as handle:
        handle.write("".join("%08x\n" % value for value in entries or [0]))


def held_bits(graph, frame):
    """Values of held inputs in a frame, None for free ones"""
    held = []
    for bit in graph.inputs:
        port = bit.split("[")[0]
        if port == "scan_en":
            held.append(1 if frame == "shift" else 0)
        elif port in HELD_INPUTS:
            held.append(HELD_INPUTS[port])
        elif port in ("clk", "axi_clk"):
            held.append(0)
        elif port == "scan_in" and frame == "capture":
            held.append(0)
        else:
            held.append(None)
    return held


def random_frame(generator, graph, frame, count):
    """State and input bits of count patterns, as uint8 arrays"""
    states = generator.integers(0, 2, size=(count, len(graph.scan_flops)), dtype=numpy.uint8)
    pins = generator.integers(0, 2, size=(count, len(graph.inputs)), dtype=numpy.uint8)
    for index, value in enumerate(held_bits(graph, frame)):
        if value is not None:
            pins[:, index] = value
    return states, pins


def capture_kind(index):
    return ("clk", "axi_clk", "both")[index % 3]


def write_words(work, prefix, states, pins, kinds, graph, targets):
    """Pack patterns 64 to a word (bit b of word w is pattern 64 w + b), with the faults to simulate"""
    folder = os.path.join(work, prefix)
    os.makedirs(folder, exist_ok=True)
    count = states.shape[0]
    words = (count + W - 1) // W
    padded = words * W

    def pack(bits):
        table = numpy.zeros((padded, bits.shape[1]), dtype=numpy.uint64)
        table[:count] = bits
        packed = numpy.zeros((words, bits.shape[1]), dtype=numpy.uint64)
        for bit in range(W):
            packed |= table[bit::W] << numpy.uint64(bit)
        return packed

    with open(os.path.join(folder, "state.hex"), "w") as handle:
        for row in pack(states):
            handle.write("".join("%016x\n" % value for value in row))
    with open(os.path.join(folder, "pin.hex"), "w") as handle:
        for row in pack(pins):
            handle.write("".join("%016x\n" % value for value in row))
    clock = numpy.array([[kind in ("clk", "both", "shift")] for kind in kinds], dtype=numpy.uint8)
    axi = numpy.array([[kind in ("axi_clk", "both", "shift")] for kind in kinds], dtype=numpy.uint8)
    capture = numpy.array([[kind != "shift"] for kind in kinds], dtype=numpy.uint8)
    valid = numpy.ones((count, 1), dtype=numpy.uint8)
    with open(os.path.join(folder, "control.hex"), "w") as handle:
        for row in numpy.concatenate([pack(clock), pack(axi), pack(capture), pack(valid)], axis=1):
            handle.write("".join("%016x\n" % value for value in row))
    faults = sum(1 for line in open(os.path.join(work, "cone_start.hex"))) - 2
    with open(os.path.join(folder, "targets.hex"), "w") as handle:
        handle.write("".join("%08x\n" % (index in targets) for index in range(faults + 1)))
    entries = sum(1 for line in open(os.path.join(work, "cone_entries.hex")))
    with open(os.path.join(folder, "fault_sizes.svh"), "w") as handle:
        handle.write("  // Generated by %s\n" % GENERATOR)
        handle.write("  localparam int STATES = %d;\n" % len(graph.scan_flops))
        handle.write("  localparam int PINS = %d;\n" % len(graph.inputs))
        handle.write("  localparam int OBSERVATIONS = %d;\n" % len(graph.observations))
        handle.write("  localparam int WORDS = %d;\n" % words)
        handle.write("  localparam int FAULTS = %d;\n" % faults)
        handle.write("  localparam int CONE_ENTRIES = %d;\n" % entries)
    return words


def write_random_words(work, graph, options, faults):
    generator = numpy.random.default_rng(options.seed)
    capture_states, capture_pins = random_frame(generator, graph, "capture", options.random)
    shift_states, shift_pins = random_frame(generator, graph, "shift", W)
    kinds = [capture_kind(index) for index in range(options.random)] + ["shift"] * W
    states = numpy.concatenate([capture_states, shift_states])
    pins = numpy.concatenate([capture_pins, shift_pins])
    numpy.savez_compressed(os.path.join(work, "random.npz"), states=states, pins=pins, kinds=numpy.array(kinds))
    write_words(work, "random", states, pins, kinds, graph, set(range(1, faults + 1)))


def read_detections(path, data):
    """Detecting pattern of each simulated fault, from the simulator's list"""
    if not os.path.exists(path):
        fail("no detection list %s" % path)
    found = {}
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                finished = True
                continue
            if len(fields) != 2:
                fail("unreadable line in %s: %s" % (path, line.strip()))
            found[int(fields[0])] = int(fields[1])
    if not finished:
        fail("detection list %s has no end line" % path)
    return found


# prove

def mark_random_detections(work, data):
    detected = read_detections(os.path.join(work, "random", "detected.txt"), data)
    kinds = numpy.load(os.path.join(work, "random.npz"))["kinds"]
    for record in data["records"]:
        fault_id = record.get("fault_id")
        if fault_id is not None and fault_id in detected:
            pattern = detected[fault_id]
            record["class"] = "DT"
            record["reason"] = "shift" if kinds[pattern] == "shift" else "random pattern"
            record["random_pattern"] = pattern


def proof_cone(graph, injections_all, record):
    """Changed nodes, observations reached and the nodes on the way, of one sampled fault"""
    representative = (record["instance"], record["pin"], record["stuck"])
    nodes = emit.affected_nodes(graph, injections_all, representative)
    extra = emit.observations_using_pin(graph, record["instance"], record["pin"]) \
        if graph.instances[record["instance"]]["kind"] == "scan_flop" else []
    reached, cone = graph.fault_observations(nodes, extra)
    return representative, nodes, sorted(reached), cone


def proof_miter(graph, record, frame, unknowns, injections_all, miter_class):
    representative, nodes, observations, cone = proof_cone(graph, injections_all, record)
    shift = frame == "shift"
    watched = [index for index in observations if not (shift and index >= len(graph.scan_flops))]
    held = dict(HELD_INPUTS, scan_en=1) if shift else dict(HELD_INPUTS, scan_in=0)
    miter = miter_class(graph, representative, nodes, watched, unknowns == "free", held)
    return miter, cone, graph.support(watched)


def prove_fault(record):
    """Proofs of one fault in turn, until one finds a pattern or runs out of its budget"""
    graph, options, injections_all = PROOF_CONTEXT
    outcome = {"proofs": []}
    size = 0
    for frame, unknowns in PROOF_ORDER:
        miter, cone, support = proof_miter(graph, record, frame, unknowns, injections_all, sat.Miter)
        size = max(size, len(support))
        miter.build(cone, support)
        result, bits, conflicts = miter.solve(options.proof_budget)
        outcome["proofs"].append((frame, unknowns, result, conflicts))
        if result == "sat":
            outcome["bits"] = dict(zip(miter.free, bits))
        if result != "unsat":
            break
    return record["fault_id"], outcome, size


def unknown_observations(path, count):
    """Observations that the fault-free simulation leaves X in at least one pattern"""
    found = set()
    with open(path) as handle:
        for number, line in enumerate(handle):
            if "x" in line or "z" in line:
                found.add(number % count)
    return found


def prove(options):
    work = options.work
    data = load(work, "design.pickle")
    graph = data["graph"]
    mark_random_detections(work, data)
    unknown = unknown_observations(os.path.join(work, "random", "good.txt"), len(graph.observations))
    _, observed = graph.macro_dependence()
    through_macros = sum(1 for index in unknown if observed[index] == MACRO)
    say("fault-free random patterns: %d of %d flop next states and outputs X in some pattern, %d of them "
        "depending on macro read data" % (len(unknown), len(observed), through_macros))
    targets = [record for record in data["records"] if record.get("fault_id") and record["class"] is None]
    say("%d of %d simulated faults detected by random patterns; proving the other %d"
        % (sum(1 for r in data["records"] if r.get("random_pattern") is not None),
           len(data["simulated"]), len(targets)))
    injections_all = emit.Injections(graph, {})

    # The workers are forked, so that each sees the graph without a copy
    global PROOF_CONTEXT
    PROOF_CONTEXT = (graph, options, injections_all)
    say("proofs with %s of PySAT %s, at most %d conflicts each, %d workers"
        % (sat.SOLVER, sat.VERSION, options.proof_budget, options.jobs))
    start = time.time()
    results = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs, mp_context=context) as pool:
        for fault_id, outcome, size in pool.map(prove_fault, targets, chunksize=1):
            results[fault_id] = outcome
            steps = ", ".join("%s %s %s %d conflicts" % step for step in outcome["proofs"])
            say("fault %d over %d nodes: %s" % (fault_id, size, steps))
    save(work, "proofs.pickle", results)
    say("%d faults proved in %.0f s" % (len(results), time.time() - start))
    endings = {}
    for outcome in results.values():
        frame, unknowns, result, _ = outcome["proofs"][-1]
        key = "%s with %s read data: %s" % (frame, unknowns, result) if result != "unsat" else "undetectable in both frames"
        endings[key] = endings.get(key, 0) + 1
    for key in sorted(endings):
        say("proofs ending %s: %d" % (key, endings[key]))
    final_patterns(options)


def final_patterns(options):
    """Deterministic patterns: the proof's bits, the rest drawn at random"""
    work = options.work
    data = load(work, "design.pickle")
    mark_random_detections(work, data)
    results = load(work, "proofs.pickle")
    graph = data["graph"]
    kinds = numpy.load(os.path.join(work, "random.npz"))["kinds"]
    targets = [record for record in data["records"] if record.get("fault_id") and record["class"] is None]
    generator = numpy.random.default_rng(options.seed + 1)
    kept = sorted({record["random_pattern"] for record in data["records"]
                   if record.get("random_pattern") is not None and kinds[record["random_pattern"]] != "shift"})
    random_words = numpy.load(os.path.join(work, "random.npz"))
    states = [random_words["states"][index] for index in kept]
    pins = [random_words["pins"][index] for index in kept]
    pattern_kinds = [str(kinds[index]) for index in kept]
    origins = [("random", index) for index in kept]
    held = held_bits(graph, "capture")
    for record in targets:
        frame, unknowns, result, _ = results[record["fault_id"]]["proofs"][-1]
        if (frame, unknowns, result) != ("capture", "unknown", "sat"):
            continue
        state, pin = random_frame(generator, graph, "capture", 1)
        state, pin = state[0], pin[0]
        for key, value in results[record["fault_id"]]["bits"].items():
            if key[0] == "state":
                state[key[1]] = value
            elif key[0] == "input":
                if held[key[1]] is not None and held[key[1]] != value:
                    fail("proof of fault %d set held input %s" % (record["fault_id"], graph.inputs[key[1]]))
                pin[key[1]] = value
        states.append(state)
        pins.append(pin)
        pattern_kinds.append("both")
        origins.append(("deterministic", record["fault_id"]))
    say("pattern set: %d random patterns that detect a sampled fault first, %d deterministic"
        % (len(kept), len(origins) - len(kept)))
    states = numpy.array(states, dtype=numpy.uint8).reshape(len(origins), len(graph.scan_flops))
    pins = numpy.array(pins, dtype=numpy.uint8).reshape(len(origins), len(graph.inputs))
    numpy.savez_compressed(os.path.join(work, "final.npz"), states=states, pins=pins,
                           kinds=numpy.array(pattern_kinds))
    save(work, "final_origins.pickle", origins)
    write_words(work, "final", states, pins, pattern_kinds, graph, {record["fault_id"] for record in targets})


# test-points

def observe_site(graph, injections_all, name, bits):
    """First load outside the macro of a write data net, through buffers, whose fault reaches a scan flop,
    those in the macro's own wrapper first, since wrappers with equal write data can share the net"""
    for net in bits:
        while True:
            source = graph.driver.get(net)
            if source is None or source[0] == "port" or not graph.is_buffer(graph.instances[source[0]]):
                break
            driver = graph.instances[source[0]]
            net = graph.net_of(driver, next(pin for pin, way in driver["directions"].items() if way == "input"))
        pending = [net]
        loads = []
        while pending:
            for load, pin in sorted(graph.loads.get(pending.pop(), [])):
                instance = graph.instances[load]
                if instance["kind"] == "comb" and graph.is_buffer(instance):
                    pending.append(graph.net_of(instance, next(p for p, way in instance["directions"].items()
                                                                if way == "output")))
                elif load != name:
                    loads.append((load, pin))
        wrapper = name.rsplit(".", 1)[0] + "."
        for load, pin in sorted(loads, key=lambda site: (not site[0].startswith(wrapper), site)):
            _, _, reached, _ = proof_cone(graph, injections_all, {"instance": load, "pin": pin, "stuck": 0})
            if any(index < len(graph.scan_flops) for index in reached):
                return load, pin, net
    return None


def bypass_gate(graph, dependence, net):
    """First node behind a read data net whose value no longer depends on the macro in test mode, and
    its owner's input pin on the observe side"""
    start = graph.data_node.get(net)
    pending = [start] if start is not None else []
    seen = set(pending)
    while pending:
        index = pending.pop(0)
        for target in sorted(graph.fanout[index]):
            if target in seen:
                continue
            seen.add(target)
            if dependence[target] == MACRO:
                pending.append(target)
            elif dependence[target] == KNOWN and graph.nodes[target].owner is not None:
                instance = graph.instances[graph.nodes[target].owner]
                for pin in sorted(instance["pins"]):
                    node = graph.data_node.get(graph.net_of(instance, pin))
                    if instance["directions"][pin] == "input" and node is not None and dependence[node] == KNOWN:
                        return target, pin
    return None


def test_points(options):
    """Sites for planted faults at the memory test points of the first macro that has them"""
    data = load(options.work, "design.pickle")
    graph = data["graph"]
    dependence, _ = graph.macro_dependence()
    injections_all = emit.Injections(graph, {})
    macros = sorted(name for name, instance in graph.instances.items() if instance["kind"] == "macro")
    chosen = None
    complete = 0
    read_bits = 0
    bypassed = 0
    unknown = []
    for name in macros:
        instance = graph.instances[name]
        write = [pin for pin in sorted(instance["pins"]) if WRITE_DATA.match(pin)]
        read = [pin for pin in sorted(instance["pins"]) if READ_DATA.match(pin)]
        observe = observe_site(graph, injections_all, name, instance["pins"][write[0]]) if write else None

        # Prove each bypass output known, whatever the loaded state and the inputs, while the read data is X
        bypass = None
        count = 0
        for net in instance["pins"][read[0]] if read else []:
            gate = bypass_gate(graph, dependence, net)
            read_bits += 1
            if gate is None:
                continue
            count += 1
            miter = sat.Miter(graph, (None, None, 0), [], [], False, dict(HELD_INPUTS, scan_in=0))
            if miter.can_be_unknown(gate[0], graph.fanin_closure(gate[0]), options.proof_budget) is not False:
                unknown.append(graph.nodes[gate[0]].net)
            node = graph.nodes[gate[0]]
            bypass = bypass or (node.owner, gate[1], net)
        bypassed += count
        observed_at = "not observed"
        if observe:
            observed_at = "observed at pin %s of %s (net %s)" % (observe[1], observe[0], observe[2])
        first = ", the first at pin %s of %s (net %s)" % (bypass[1], bypass[0], bypass[2]) if bypass else ""
        say("%s: write data %s, %d of %d read data bits bypassed%s"
            % (name, observed_at, count, len(instance["pins"][read[0]]) if read else 0, first))
        if observe and bypass:
            complete += 1
            chosen = chosen or (observe, bypass)
    say("%d of %d read data bits bypassed; with the macro read data X, the proofs find %d bypass outputs that "
        "can be X%s" % (bypassed, read_bits, len(unknown), ", first " + unknown[0] if unknown else ""))
    say("%d of %d macros have a write data observe path and a read data bypass" % (complete, len(macros)))
    if unknown:
        fail("bypass outputs that can be unknown in test mode")

    # Show that the same proof finds the read data net itself unknown
    if options.selftest and chosen:
        node = graph.data_node[chosen[1][2]]
        miter = sat.Miter(graph, (None, None, 0), [], [], False, dict(HELD_INPUTS, scan_in=0))
        if miter.can_be_unknown(node, graph.fanin_closure(node), options.proof_budget) is not True:
            fail("self-test: read data net %s was not found able to be X" % chosen[1][2])
        say("self-test: read data net %s found able to be X, as it must" % chosen[1][2])
    with open(options.out, "w") as handle:
        handle.write("# instance\tpin\tstuck\tsite\n")
        if chosen:
            sites = ("observe logic input of write data net %s", "observe-side input of the bypass of read data net %s")
            for (instance, pin, net), site in zip(chosen, sites):
                for value in (0, 1):
                    handle.write("%s\t%s\t%d\t%s\n" % (instance, pin, value, site % net))


# crosscheck

def yosys_answer(path, assignment=None):
    """Yosys's SAT solver on a miter written as Verilog: sat or unsat, or None when it gives no answer.
    With an assignment of the free inputs, whether detect is then 1 for every unknown."""
    if assignment is None:
        command = "sat -prove detect 0 -timeout %d" % CROSSCHECK_SECONDS
    else:
        settings = " ".join("-set free_%d %d" % item for item in enumerate(assignment))
        command = "sat %s -prove detect 1 -timeout %d" % (settings, CROSSCHECK_SECONDS)
    script = path[:-2] + (".ys" if assignment is None else "_assignment.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog %s\nhierarchy -top miter\n%s\n" % (path, command))
    try:
        result = subprocess.run(["yosys", "-s", script], capture_output=True, text=True,
                                timeout=CROSSCHECK_SECONDS + 60)
    except subprocess.TimeoutExpired:
        return None
    text = result.stdout + result.stderr
    with open(script[:-3] + ".log", "w") as handle:
        handle.write(text)
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "unsat" if assignment is None else "holds"
    if "SAT proof finished - model found: FAIL!" in text:
        return "sat" if assignment is None else "fails"
    return None


def crosscheck(options):
    """Prove a spread of the smaller proofs again with Yosys's SAT solver on the Verilog miter, which
    shares no code with the clauses, and check each sat answer's bits in it"""
    work = options.work
    data = load(work, "design.pickle")
    graph = data["graph"]
    results = load(work, "proofs.pickle")
    records = {record["fault_id"]: record for record in data["records"] if record.get("fault_id")}
    injections_all = emit.Injections(graph, {})
    folder = os.path.join(work, "crosscheck")
    os.makedirs(folder, exist_ok=True)

    # Pick proofs of each answer, evenly spread by cone size
    candidates = {"sat": [], "unsat": []}
    for fault_id in sorted(results):
        for frame, unknowns, result, _ in results[fault_id]["proofs"]:
            if result in candidates:
                _, cone, support = proof_miter(graph, records[fault_id], frame, unknowns, injections_all, emit.Miter)
                if len(support) <= CROSSCHECK_NODES:
                    candidates[result].append((len(support), fault_id, frame, unknowns))
    picked = []
    for answer in ("sat", "unsat"):
        ranked = sorted(candidates[answer])
        step = max(1, len(ranked) // max(1, options.crosscheck))
        picked += [(answer,) + item for item in ranked[::step][:options.crosscheck]]
    if not picked:
        fail("no proof to cross-check")

    problems = 0
    for answer, size, fault_id, frame, unknowns in picked:
        record = records[fault_id]
        miter, cone, support = proof_miter(graph, record, frame, unknowns, injections_all, emit.Miter)
        path = os.path.join(folder, "fault_%d_%s_%s.v" % (fault_id, frame, unknowns))
        miter.write(path, cone, support)
        other = yosys_answer(path)
        clauses, _, _ = proof_miter(graph, record, frame, unknowns, injections_all, sat.Miter)
        clauses.build(cone, support)
        result, bits, _ = clauses.solve(options.proof_budget)
        text = "fault %d %s %s over %d nodes: clauses %s, Yosys %s" % (fault_id, frame, unknowns, size, result, other)
        if result == "sat" and other == "sat":
            order = [bits[clauses.free_index[key]] if key in clauses.free_index else 0 for key in miter.free]
            verdict = yosys_answer(path, order)
            text += ", the clauses' bits %s detect in Yosys" % ("do" if verdict == "holds" else "do NOT")
            other = other if verdict == "holds" else "assignment " + str(verdict)
        if result != answer or other != answer:
            problems += 1
            text += ": DIFFERENT"
        say(text)

    # Show that clauses without the fault disagree on a sat proof
    caught = 0
    if options.selftest:
        if not any(item[0] == "sat" for item in picked):
            fail("self-test: no sat proof to leave the fault out of")
        answer, size, fault_id, frame, unknowns = next(item for item in picked if item[0] == "sat")
        clauses, cone, support = proof_miter(graph, records[fault_id], frame, unknowns, injections_all, sat.Miter)
        clauses.fault = (clauses.fault[0], None, clauses.fault[2])
        clauses.fault_nodes = set()
        clauses.build(cone, support)
        result, _, _ = clauses.solve(options.proof_budget)
        say("self-test: fault %d %s %s with the fault left out of the clauses: %s, Yosys sat%s"
            % (fault_id, frame, unknowns, result, ", caught" if result != "sat" else ", NOT caught"))
        caught = result != "sat"
    if problems:
        fail("%d of %d proofs differ between the clauses and Yosys" % (problems, len(picked)))
    if options.selftest and not caught:
        fail("self-test: clauses without the fault were not caught")
    say("PASS: %d proofs agree with Yosys (%d sat with their bits checked, %d unsat)%s"
        % (len(picked), sum(1 for item in picked if item[0] == "sat"), sum(1 for item in picked if item[0] == "unsat"),
           ", and the clauses without the fault were caught" if options.selftest else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("prepare", "prove", "patterns", "finish", "crosscheck", "test-points"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--state")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--sample", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=20261226)
    parser.add_argument("--random", type=int, default=2048)
    parser.add_argument("--flops", type=int)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--proof-budget", type=int, default=1000000)
    parser.add_argument("--patterns")
    parser.add_argument("--fault-list")
    parser.add_argument("--summary")
    parser.add_argument("--preload-selftest")
    parser.add_argument("--name", default="atu")
    parser.add_argument("--crosscheck", type=int, default=10)
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    if options.step == "prepare":
        for option in ("netlist", "chains", "state"):
            if not getattr(options, option):
                fail("prepare needs --" + option)
        prepare(options)
    elif options.step == "prove":
        prove(options)
    elif options.step == "patterns":
        final_patterns(options)
    elif options.step == "crosscheck":
        crosscheck(options)
    elif options.step == "test-points":
        if not options.out:
            fail("test-points needs --out")
        test_points(options)
    else:
        import atpg_finish
        atpg_finish.finish(options)


if __name__ == "__main__":
    main()
