"""Stuck-at fault universe, equivalence collapsing, sampling and structural classes"""

import atpg_design as design

CLASSES = ("DT", "UD", "AU", "ND")


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    if "." not in name:
        return "top level"
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0]
    return parts[0]


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(self, first, second):
        a = self.find(first)
        b = self.find(second)
        if a != b:
            if b < a:
                a, b = b, a
            self.parent[b] = a


def universe(graph):
    """Every signal pin of every standard cell instance, stuck at 0 and at 1"""
    faults = []
    for name in sorted(graph.instances):
        instance = graph.instances[name]
        if instance["kind"] == "macro":
            continue
        for pin in sorted(instance["directions"]):
            for value in (0, 1):
                faults.append((name, pin, value))
    return faults


def collapse(graph, faults):
    """Equivalence classes: a controlling input value against the output it forces, and the
    two ends of a net with one driver pin and one load pin"""
    union = UnionFind()
    for name, instance in graph.instances.items():
        if instance["kind"] != "comb":
            continue
        pins = graph.cells[instance["base"]]
        outputs = [pin for pin, info in pins.items() if info[0] == "output"]
        if len(outputs) != 1 or pins[outputs[0]][1] is None:
            continue
        output = outputs[0]
        tree = design.parse_function(pins[output][1])
        inputs = [pin for pin, info in pins.items() if info[0] == "input"]
        for pin in inputs:
            for value in (0, 1):
                forced = design.evaluate(tree, {pin: value})
                if forced is not None:
                    union.union((name, pin, value), (name, output, forced))
    for net, loads in graph.loads.items():
        source = graph.driver.get(net)
        if source is None or source[0] == "port" or len(loads) != 1 or net in graph.output_set:
            continue
        load_name, load_pin = loads[0]
        if graph.instances[load_name]["kind"] == "macro" or graph.instances[source[0]]["kind"] == "macro":
            continue
        for value in (0, 1):
            union.union((source[0], source[1], value), (load_name, load_pin, value))
    classes = {}
    for fault in faults:
        classes.setdefault(union.find(fault), []).append(fault)
    return classes


def sample(classes, size, seed):
    """Stratified by unit, proportional allocation by largest remainder, a fixed seed"""
    import numpy
    by_unit = {}
    for representative in sorted(classes):
        by_unit.setdefault(unit_of(representative[0]), []).append(representative)
    total = sum(len(members) for members in by_unit.values())
    shares = {unit: size * len(members) / total for unit, members in by_unit.items()}
    counts = {unit: int(share) for unit, share in shares.items()}
    left = size - sum(counts.values())
    for unit in sorted(shares, key=lambda unit: (counts[unit] - shares[unit], unit))[:left]:
        counts[unit] += 1
    generator = numpy.random.default_rng(seed)
    chosen = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        count = min(counts[unit], len(members))
        picks = generator.choice(len(members), size=count, replace=False)
        chosen += [members[index] for index in sorted(picks)]
    return chosen, {unit: len(members) for unit, members in by_unit.items()}, counts
