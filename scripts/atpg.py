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
from atpg_graph import HELD_INPUTS, Graph  # noqa: E402

W = 64

# Proofs in turn: the capture frame, then a shift frame, first with the macros' read data and the
# unknown registers unknown, then with them free
PROOF_ORDER = (("capture", "unknown"), ("shift", "unknown"), ("capture", "free"), ("shift", "free"))
GENERATOR = "scripts/atpg.py"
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


def serial_load(layout, state_bits):
    """scan_in characters for one chain, given the Q-sense state of its flops"""
    flops = layout["flops"]
    count = len(flops)
    prefix = inversions_before(layout)
    return "".join(str(state_bits[flops[count - 1 - cycle]] ^ prefix[count - 1 - cycle]) for cycle in range(count))


def serial_unload(layout, values):
    """Expected scan_out characters for one chain, given the Q-sense state after capture"""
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
    return "".join(characters)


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
    if len(graph.scan_flops) != options.flops:
        fail("%d scan flops in the chains, expected %d" % (len(graph.scan_flops), options.flops))
    layout = chain_layout(graph, chains)
    say("%d chains traced from scan_in to scan_out through the netlist" % len(layout))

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


def prove_fault(record):
    """Proofs of one fault in turn, until one finds a pattern or cannot decide"""
    graph, work, options, injections_all = PROOF_CONTEXT
    representative = (record["instance"], record["pin"], record["stuck"])
    nodes = emit.affected_nodes(graph, injections_all, representative)
    extra = emit.observations_using_pin(graph, record["instance"], record["pin"]) \
        if graph.instances[record["instance"]]["kind"] == "scan_flop" else []
    reached, cone = graph.fault_observations(nodes, extra)
    observations = sorted(reached)
    support = graph.support(observations)
    outcome = {"proofs": []}
    for frame, unknowns in PROOF_ORDER:
        shift = frame == "shift"
        watched = [index for index in observations if not (shift and index >= len(graph.scan_flops))]
        held = dict(HELD_INPUTS, scan_en=1) if shift else dict(HELD_INPUTS, scan_in=0)
        miter = emit.Miter(graph, representative, nodes, watched, unknowns == "free", held)
        path = os.path.join(work, "proofs", "fault_%d_%s_%s.v" % (record["fault_id"], frame, unknowns))
        miter.write(path, cone, graph.support(watched))
        result, assignment, seconds = solve(path, len(miter.free), options.proof_time)
        outcome["proofs"].append((frame, unknowns, result, seconds))
        if result == "sat":
            outcome["bits"] = {key: assignment[index] for index, key in enumerate(miter.free)}
        if result != "unsat":
            break
    return record["fault_id"], outcome, len(support)


def prove(options):
    work = options.work
    data = load(work, "design.pickle")
    graph = data["graph"]
    mark_random_detections(work, data)
    targets = [record for record in data["records"] if record.get("fault_id") and record["class"] is None]
    say("%d of %d simulated faults detected by random patterns; proving the other %d"
        % (sum(1 for r in data["records"] if r.get("random_pattern") is not None),
           len(data["simulated"]), len(targets)))
    os.makedirs(os.path.join(work, "proofs"), exist_ok=True)
    injections_all = emit.Injections(graph, {})

    # The workers are forked, so that each sees the graph without a copy
    global PROOF_CONTEXT
    PROOF_CONTEXT = (graph, work, options, injections_all)
    results = {}
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(max_workers=options.jobs, mp_context=context) as pool:
        for fault_id, outcome, size in pool.map(prove_fault, targets, chunksize=1):
            results[fault_id] = outcome
            steps = ", ".join("%s %s %s %.1f s" % step for step in outcome["proofs"])
            say("fault %d over %d nodes: %s" % (fault_id, size, steps))
    save(work, "proofs.pickle", results)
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


def solve(path, inputs, limit):
    """Ask Yosys's SAT solver whether detect can be 1: sat with an input assignment, unsat, or
    undecided on a time-out or an unread answer"""
    script = "read_verilog %s; hierarchy -top miter; sat -prove detect 0 -show-inputs -timeout %d" % (path, limit)
    start = time.time()
    try:
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                                timeout=limit + 120)
    except subprocess.TimeoutExpired:
        return "undecided", None, time.time() - start
    seconds = time.time() - start
    text = result.stdout + result.stderr
    with open(path[:-2] + ".log", "w") as handle:
        handle.write(text)
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "unsat", None, seconds
    if "SAT proof finished - model found: FAIL!" in text:
        values = {}
        for match in re.finditer(r"\\free_(\d+)\s+(\d+)\s+\S+\s+([01])\b", text):
            values[int(match.group(1))] = int(match.group(3))
        if len(values) != inputs:
            return "undecided", None, seconds
        return "sat", [values[index] for index in range(inputs)], seconds
    return "undecided", None, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("prepare", "prove", "patterns", "finish"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--state")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--sample", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=20261226)
    parser.add_argument("--random", type=int, default=2048)
    parser.add_argument("--flops", type=int, default=9600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--proof-time", type=int, default=60)
    parser.add_argument("--patterns")
    parser.add_argument("--fault-list")
    parser.add_argument("--summary")
    parser.add_argument("--name", default="atu")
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
    else:
        import atpg_finish
        atpg_finish.finish(options)


if __name__ == "__main__":
    main()
