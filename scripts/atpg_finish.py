"""Fault classes, coverage figures, the pattern file and the fault list"""

import json
import math
import os
import re

import numpy

import atpg
import atpg_emit as emit
from atpg_faults import CLASSES
from atpg_graph import HELD_INPUTS, MACRO

HOLDS = (("rst_n", 1), ("axi_rst_n", 1), ("trst_n", 1), ("tck", 0), ("tms", 0), ("tdi", 0))
FREE_EXCLUDED = ("clk", "axi_clk", "scan_en", "scan_in") + tuple(HELD_INPUTS)
Z95 = 1.959964
OBSERVE_FLOP = re.compile(r"\.observe\[\d+\]\$_DFF_P_$")
OBSERVE_ENABLE = re.compile(r"\.observe_enable\$_DFF_P_$")


def wilson(hits, total):
    """Wilson score interval at 95%, in percent"""
    if total == 0:
        return (None, None, None)
    share = hits / total
    centre = (share + Z95 * Z95 / (2 * total)) / (1 + Z95 * Z95 / total)
    half = Z95 * math.sqrt(share * (1 - share) / total + Z95 * Z95 / (4 * total * total)) / (1 + Z95 * Z95 / total)
    return (round(100 * share, 2), round(100 * (centre - half), 2), round(100 * (centre + half), 2))


def read_good(path, observations, patterns):
    """Fault-free observation values by pattern: 0, 1 or None"""
    values = numpy.full((patterns, observations), 2, dtype=numpy.uint8)
    words = (patterns + atpg.W - 1) // atpg.W
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != words * observations:
        atpg.fail("%s holds %d values, expected %d" % (path, len(lines), words * observations))
    table = {"0": 0, "1": 1}
    for word in range(words):
        for observation in range(observations):
            text = lines[word * observations + observation]
            if len(text) != atpg.W:
                atpg.fail("value of width %d in %s" % (len(text), path))
            for bit in range(atpg.W):
                pattern = word * atpg.W + bit
                if pattern < patterns:
                    values[pattern, observation] = table.get(text[atpg.W - 1 - bit], 2)
    return values


def classify(data, proofs, final_detected, origins):
    graph = data["graph"]
    values = data["values"]
    dependence, observed = graph.macro_dependence()
    injections_all = emit.Injections(graph, {})
    position_of = {}
    for index, origin in enumerate(origins):
        if origin[0] == "random":
            position_of[origin[1]] = index
    for record in data["records"]:
        if record["class"] == "DT" and record.get("random_pattern") is not None:
            if record["reason"] == "shift":
                record["pattern"] = "shift"
            else:
                record["pattern"] = str(1 + position_of[record["random_pattern"]])
            continue
        fault_id = record.get("fault_id")
        if fault_id is None or record["class"] is not None:
            continue
        if fault_id in final_detected:
            pattern = final_detected[fault_id]
            record["class"] = "DT"
            record["reason"] = "deterministic pattern" if origins[pattern][0] == "deterministic" else "random pattern"
            record["pattern"] = str(1 + pattern)
            continue
        outcome = proofs.get(fault_id)
        if outcome is None:
            atpg.fail("no proof outcome for fault %d" % fault_id)
        frame, unknowns, result, _ = outcome["proofs"][-1]
        _, _, reached, _ = atpg.proof_cone(graph, injections_all, record)
        macro_observed = any(observed[index] == MACRO for index in reached)
        if result == "undecided":
            record.update({"class": "ND", "reason": "not detected: proof undecided within its conflict budget"})
        elif result == "sat" and (frame, unknowns) == ("capture", "unknown"):
            record.update({"class": "ND", "reason": "not detected: proof pattern not confirmed by simulation"})
        elif result == "sat" and (frame, unknowns) == ("shift", "unknown"):
            record.update({"class": "ND", "reason": "not detected: acts in a shift cycle with a state the set may not load"})
        elif result == "sat" and macro_observed:
            record.update({"class": "AU", "reason": "macro read data: detectable only with known macro read data"})
        elif result == "sat":
            record.update({"class": "AU", "reason": "non-scan register: detectable only with a known state of the "
                                                    "registers outside the chains"})
        else:
            site = site_value(graph, values, record)
            instance = graph.instances[record["instance"]]
            net = instance["pins"].get(record["pin"])
            twins = [pin for pin, bits in instance["pins"].items()
                     if pin != record["pin"] and bits == net and instance["directions"][pin] == "input"]
            if site == record["stuck"]:
                record.update({"class": "UD", "reason": "tied: the test-mode state holds the pin at this value"})
            elif site_value(graph, dependence, record) == MACRO and not macro_observed:
                record.update({"class": "AU", "reason": "macro output: acts only on the macro side of the read data "
                                                        "bypass, which MBIST covers"})
            elif twins and instance["directions"][record["pin"]] == "input":
                record.update({"class": "UD", "reason": "redundant: input joined to another input of the cell, proved"})
            else:
                record.update({"class": "UD", "reason": "redundant: proved undetectable under the test-mode state"})


def site_value(graph, values, record):
    """Value of the faulted pin's net under the held inputs alone"""
    bits = graph.instances[record["instance"]]["pins"].get(record["pin"])
    if not bits:
        return None
    net = bits[0]
    if net.startswith("1'b"):
        return int(net[3]) if net[3] in "01" else None
    node = graph.data_node.get(net)
    return values[node] if node is not None else None


def summarize(data, options, pattern_counts):
    records = data["records"]
    summary = {"design": options.name, "seed": data["options"]["seed"], "universe_faults": data["universe"],
               "collapsed_classes": data["classes"], "sample": len(records), "classes": {}, "reasons": {},
               "units": {}, "patterns": pattern_counts}
    for name in CLASSES:
        summary["classes"][name] = sum(1 for r in records if r["class"] == name)
    for record in records:
        key = "%s: %s" % (record["class"], record["reason"])
        summary["reasons"][key] = summary["reasons"].get(key, 0) + 1
    for unit in sorted({r["unit"] for r in records}):
        members = [r for r in records if r["unit"] == unit]
        counts = {name: sum(1 for r in members if r["class"] == name) for name in CLASSES}
        counts["sample"] = len(members)
        counts["collapsed_classes"] = data["unit_sizes"].get(unit, 0)
        counts["test_coverage"] = wilson(counts["DT"], len(members) - counts["UD"])
        summary["units"][unit] = counts
    counts = summary["classes"]
    summary["test_coverage"] = wilson(counts["DT"], len(records) - counts["UD"])
    summary["fault_coverage"] = wilson(counts["DT"], len(records))
    return summary


def preload_state(graph, enabled=None):
    """Q-sense load that sets every observe flop to 1 and every observe gate enable flop to 0, except the
    enable flop named by enabled"""
    state = numpy.zeros(len(graph.scan_flops), dtype=numpy.uint8)
    observe = [index for index, name in enumerate(graph.scan_flops) if OBSERVE_FLOP.search(name)]
    enables = [name for name in graph.scan_flops if OBSERVE_ENABLE.search(name)]
    if not observe or not enables:
        atpg.fail("the chains hold %d observe flops and %d observe enable flops, so no preload can be written"
                  % (len(observe), len(enables)))
    state[observe] = 1
    if enabled is not None:
        state[graph.flop_index[enabled]] = 1
    return state, len(observe), enables


def write_patterns(path, data, options, origins, kinds, states, pins, good, preload, note=None):
    graph = data["graph"]
    layout = data["layout"]
    count = len(graph.scan_flops)
    inputs = [index for index, bit in enumerate(graph.inputs) if bit.split("[")[0] not in FREE_EXCLUDED]
    chains = sorted(layout)
    length = max(len(layout[chain]["flops"]) for chain in chains)
    lines = ["# Scan patterns of %s, generated by %s from %s" % (options.name, atpg.GENERATOR, data["options"]["netlist"]),
             "# The user guide, section Production test patterns, gives the format and the replay procedure",
             "# Pattern kinds: chain_test, random, deterministic, and preload for the last load, which MBIST keeps"]
    if note:
        lines.append("# " + note)
    lines += ["format atu-scan-patterns 1", "chains %d" % len(chains), "shift %d" % length]
    lines += ["hold %s %d" % hold for hold in HOLDS]
    lines.append("inputs %d" % len(inputs))
    lines += ["input %s" % graph.inputs[index] for index in inputs]
    lines.append("outputs %d" % len(graph.outputs))
    lines += ["output %s" % bit for bit in graph.outputs]

    # Chain test: 0011 into every chain, unloaded without a capture
    flush = ("0011" * (length // 4 + 1))[:length]
    lines.append("pattern 0 chain_test none")
    loaded = numpy.zeros(count, dtype=numpy.uint8)
    for chain in chains:
        lines.append("scan_in %d %s" % (chain, flush))
        flops = layout[chain]["flops"]
        for position, parity in enumerate(atpg.inversions_before(layout[chain])):
            loaded[flops[position]] = int(flush[length - 1 - position]) ^ parity
    for chain in chains:
        lines.append("scan_out %d %s" % (chain, atpg.serial_unload(layout[chain], [int(v) for v in loaded], length)))
    lines.append("end")

    for index, origin in enumerate(origins):
        kind = "deterministic" if origin[0] == "deterministic" else "random"
        lines.append("pattern %d %s %s" % (index + 1, kind, kinds[index]))
        state = [int(v) for v in states[index]]
        for chain in chains:
            lines.append("scan_in %d %s" % (chain, atpg.serial_load(layout[chain], state, length)))
        lines.append("force " + "".join(str(int(pins[index][bit])) for bit in inputs))
        outputs = good[index, count:]
        lines.append("measure " + "".join("X" if v == 2 else str(int(v)) for v in outputs))
        captured = [None if v == 2 else int(v) for v in good[index, :count]]
        for chain in chains:
            lines.append("scan_out %d %s" % (chain, atpg.serial_unload(layout[chain], captured, length)))
        lines.append("end")

    # Preload for MBIST: no shift follows it, so nothing of it is unloaded
    lines.append("pattern %d preload none" % (len(origins) + 1))
    state = [int(v) for v in preload]
    for chain in chains:
        lines.append("scan_in %d %s" % (chain, atpg.serial_load(layout[chain], state, length)))
    for chain in chains:
        lines.append("scan_out %d %s" % (chain, "X" * length))
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_fault_list(path, data, options):
    columns = ("fault", "unit", "instance", "pin", "stuck", "class", "reason", "pattern", "collapsed")
    with open(path, "w") as handle:
        handle.write("# Sampled stuck-at faults of %s, generated by %s\n" % (options.name, atpg.GENERATOR))
        handle.write("\t".join(columns) + "\n")
        for number, record in enumerate(data["records"]):
            handle.write("\t".join(str(value) for value in (
                number, record["unit"], record["instance"], record["pin"], record["stuck"], record["class"],
                record["reason"], record["pattern"], record["size"])) + "\n")


def write_report(path, summary):
    lines = ["Stuck-at fault sample of %s (seed %d)" % (summary["design"], summary["seed"]), ""]
    lines.append("universe: %d faults, %d classes after collapsing; sample %d classes"
                 % (summary["universe_faults"], summary["collapsed_classes"], summary["sample"]))
    for name in CLASSES:
        lines.append("class %s: %d" % (name, summary["classes"][name]))
    for key in sorted(summary["reasons"]):
        lines.append("  %-90s %5d" % (key, summary["reasons"][key]))
    lines.append("test coverage %.2f%% (95%% interval %.2f to %.2f)" % tuple(summary["test_coverage"]))
    lines.append("fault coverage %.2f%% (95%% interval %.2f to %.2f)" % tuple(summary["fault_coverage"]))
    patterns = summary["patterns"]
    lines.append("patterns: %d (1 chain test, %d random, %d deterministic, 1 preload)"
                 % (patterns["total"], patterns["random"], patterns["deterministic"]))
    lines.append("")
    lines.append("%-28s %7s %7s %5s %5s %5s %5s  %s" % ("unit", "classes", "sample", "DT", "UD", "AU", "ND", "test coverage"))
    for unit, counts in summary["units"].items():
        coverage = counts["test_coverage"]
        text = "%.1f%% (%.1f to %.1f)" % tuple(coverage) if coverage[0] is not None else "-"
        lines.append("%-28s %7d %7d %5d %5d %5d %5d  %s" % (unit, counts["collapsed_classes"], counts["sample"],
                                                          counts["DT"], counts["UD"], counts["AU"], counts["ND"], text))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def finish(options):
    work = options.work
    data = atpg.load(work, "design.pickle")
    atpg.mark_random_detections(work, data)
    proofs = atpg.load(work, "proofs.pickle")
    origins = atpg.load(work, "final_origins.pickle")
    final = numpy.load(os.path.join(work, "final.npz"))
    final_detected = atpg.read_detections(os.path.join(work, "final", "detected.txt"), data)

    # Keep a deterministic pattern only where simulation saw it detect a sampled fault first
    first = set(final_detected.values())
    kept = [index for index, origin in enumerate(origins) if origin[0] == "random" or index in first]
    if len(kept) < len(origins):
        atpg.say("%d deterministic patterns detect no sampled fault first in simulation, left out of the set"
                 % (len(origins) - len(kept)))
    position = {index: number for number, index in enumerate(kept)}
    final_detected = {fault_id: position[index] for fault_id, index in final_detected.items()}
    classify(data, proofs, final_detected, [origins[index] for index in kept])
    unclassified = [r for r in data["records"] if r["class"] not in CLASSES]
    if unclassified:
        atpg.fail("%d sampled faults without a class, first %s %s" % (len(unclassified), unclassified[0]["instance"],
                                                                     unclassified[0]["pin"]))
    graph = data["graph"]
    good = read_good(os.path.join(work, "final", "good.txt"), len(graph.observations), len(origins))[kept]
    kinds = [str(final["kinds"][index]) for index in kept]
    states = final["states"][kept]
    pins = final["pins"][kept]
    origins = [origins[index] for index in kept]
    random_count = sum(1 for origin in origins if origin[0] == "random")
    pattern_counts = {"total": 2 + len(origins), "chain_test": 1, "random": random_count,
                      "deterministic": len(origins) - random_count, "preload": 1}
    summary = summarize(data, options, pattern_counts)
    preload, observe_count, enables = preload_state(graph)
    write_patterns(options.patterns, data, options, origins, kinds, states, pins, good, preload)
    atpg.say("preload: %d observe flops at 1, %d observe enable flops at 0" % (observe_count, len(enables)))

    # Self-test copy: one gate enable flop loaded with 1, which the replay must fail
    if options.preload_selftest:
        enabled = enables[0]
        preload, _, _ = preload_state(graph, enabled)
        write_patterns(options.preload_selftest, data, options, origins, kinds, states, pins, good, preload,
                       "Self-test copy: the preload sets %s to 1" % enabled)
        atpg.say("preload self-test copy with %s at 1: %s" % (enabled, options.preload_selftest))
    write_fault_list(options.fault_list, data, options)
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    for line in write_report(os.path.splitext(options.summary)[0] + ".txt", summary):
        atpg.say(line)
