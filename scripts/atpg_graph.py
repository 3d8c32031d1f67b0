"""Signal graph of the capture and shift frames"""

import re

import atpg_design as design

# Pins held by the test-mode state, in capture; scan_en is 1 in a shift frame
HELD_INPUTS = {"rst_n": 1, "axi_rst_n": 1, "trst_n": 1, "tck": 0, "tms": 0, "tdi": 0, "scan_en": 0}
PULSE_ROOTS = {"clk": "pulse_clk", "axi_clk": "pulse_axi", "tck": None}
OUTPUT_PIN = re.compile(r"out$")
KNOWN = 2
MACRO = 3


class Node:
    __slots__ = ("index", "kind", "net", "expression", "owner", "pin")

    def __init__(self, index, kind, net, expression, owner=None, pin=None):
        self.index = index
        self.kind = kind            # data, pulse
        self.net = net
        self.expression = expression
        self.owner = owner          # driving instance, for stem faults
        self.pin = pin


class Graph:
    def __init__(self, netlist, cells, chains, state_values):
        self.netlist = netlist
        self.cells = cells
        self.nodes = []
        self.data_node = {}
        self.pulse_node = {}
        self.inputs = []            # primary input bits, in pin order
        self.outputs = []           # primary output bits
        self.scan_flops = []        # instance names, in state order
        self.flop_index = {}
        self.observations = []      # node expressions of next states, then outputs
        self.instances = {}
        self.sinks = {}             # net -> set of 'macro', 'register'
        self.unknown_register_pins = []
        self.problems = []
        self.build(chains, state_values)

    # Nodes

    def add(self, kind, net, expression, owner=None, pin=None):
        node = Node(len(self.nodes), kind, net, expression, owner, pin)
        self.nodes.append(node)
        if kind == "data":
            self.data_node[net] = node.index
        else:
            self.pulse_node[net] = node.index
        return node.index

    def build(self, chains, state_values):
        netlist = self.netlist
        for name in netlist.inputs:
            self.inputs += netlist.bits(name)
        for name in netlist.outputs:
            self.outputs += netlist.bits(name)
        chain_of = {}
        for row in chains:
            if row["kind"] == "flop":
                chain_of[row["instance"]] = row

        # Classify instances and collect drivers
        driver = {}
        loads = {}
        for master, name, pins in netlist.instances:
            base = design.base_name(master)
            if master.startswith(design.MACROS):
                kind = "macro"
                directions = {pin: "output" if OUTPUT_PIN.search(pin) else "input" for pin in pins}
            else:
                if base not in self.cells:
                    raise ValueError("no Liberty view of %s (%s)" % (master, name))
                sequential = design.sequential_kind(base)
                kind = sequential[0] if sequential else "comb"
                directions = {pin: info[0] for pin, info in self.cells[base].items()}
                if kind == "scan_flop" and name not in chain_of:
                    kind = "flop_unchained"
            for pin, bits in pins.items():
                if pin not in directions:
                    raise ValueError("pin %s of %s not in its cell %s" % (pin, name, master))
                for bit in bits:
                    if directions[pin] == "output":
                        if bit in driver:
                            raise ValueError("net %s has two drivers" % bit)
                        driver[bit] = (name, pin)
                    else:
                        loads.setdefault(bit, []).append((name, pin))
            self.instances[name] = {"master": master, "base": base, "kind": kind, "pins": pins,
                                    "directions": directions}
        for bit in self.inputs:
            driver[bit] = ("port", bit)
        self.driver = driver
        self.loads = loads

        # Clock nets: from the clock ports through buffers, inverters and clock gates
        self.clock_nets = {}
        self.clock_cells = set()
        pending = [(port, port) for port in PULSE_ROOTS if port in driver]
        while pending:
            net, root = pending.pop()
            if net in self.clock_nets:
                continue
            self.clock_nets[net] = root
            for name, pin in loads.get(net, []):
                instance = self.instances[name]
                if instance["kind"] == "clock_gate" and pin == "CLK":
                    pending.append((instance["pins"]["GCLK"][0], root))
                elif instance["kind"] == "comb" and self.is_buffer(instance):
                    self.clock_cells.add(name)
                    output = [p for p, d in instance["directions"].items() if d == "output"][0]
                    pending.append((instance["pins"][output][0], root))
                elif instance["kind"] in ("scan_flop", "flop", "flop_unchained", "async_flop", "latch") and pin == "CLK":
                    pass
                elif instance["kind"] == "macro" and pin in ("clk", "rclk", "wclk"):
                    pass
                else:
                    self.problems.append("clock net %s reaches data pin %s of %s" % (net, pin, name))

        # Scan flops in chain order
        ordered = sorted(chain_of.values(), key=lambda row: (int(row["chain"]), int(row["position"])))
        for row in ordered:
            if row["instance"] not in self.instances:
                raise ValueError("chain flop %s not in the netlist" % row["instance"])
            self.flop_index[row["instance"]] = len(self.scan_flops)
            self.scan_flops.append(row["instance"])

        # Sources
        for index, bit in enumerate(self.inputs):
            if bit not in self.clock_nets:
                self.add("data", bit, ("input", index))
        for port, variable in PULSE_ROOTS.items():
            if port in self.clock_nets:
                self.add("pulse", port, ("root", variable))

        # Registers outside the chains: state from the test-mode state file
        self.register_state = {}
        for name, instance in self.instances.items():
            if instance["kind"] in ("flop", "flop_unchained", "async_flop"):
                if name not in state_values:
                    self.unknown_register_pins.append(name)
                self.register_state[name] = state_values.get(name)

        # Pending expressions are built once every driver is known
        for name, instance in self.instances.items():
            self.build_instance(name, instance)

        # Observations: next state of each scan flop, then each output
        for name in self.scan_flops:
            self.observations.append(self.next_state(name))
        for bit in self.outputs:
            self.observations.append(self.leaf(bit, None, None))
        self.order()

    @staticmethod
    def is_buffer(instance):
        outputs = [info for info in instance["directions"].items() if info[1] == "output"]
        inputs = [info for info in instance["directions"].items() if info[1] == "input"]
        return len(outputs) == 1 and len(inputs) == 1 and instance["base"].startswith(
            ("BUF", "HB", "INV", "CKINV"))

    def leaf(self, net, owner, pin, pulse=False):
        return ("ref", net, owner, pin, pulse)

    def net_of(self, instance, pin):
        bits = instance["pins"].get(pin)
        return bits[0] if bits else None

    def build_instance(self, name, instance):
        kind = instance["kind"]
        base = instance["base"]
        if kind == "macro":
            for pin, bits in instance["pins"].items():
                if instance["directions"][pin] == "output":
                    for bit in bits:
                        self.add("data", bit, ("const", None), name, pin)
                else:
                    for bit in bits:
                        self.sinks.setdefault(bit, set()).add("macro")
            return
        if name in self.clock_cells:
            source = [p for p, d in instance["directions"].items() if d == "input"][0]
            output = [p for p, d in instance["directions"].items() if d == "output"][0]
            self.add("pulse", self.net_of(instance, output),
                     self.leaf(self.net_of(instance, source), name, source, pulse=True), name, output)
            return
        if kind == "clock_gate":
            enable = ("or", [self.leaf(self.net_of(instance, "ENA"), name, "ENA"),
                             self.leaf(self.net_of(instance, "SE"), name, "SE")])
            clock = self.leaf(self.net_of(instance, "CLK"), name, "CLK", pulse=True)
            self.add("pulse", self.net_of(instance, "GCLK"), ("and", [clock, enable]), name, "GCLK")
            return
        if kind == "comb":
            for pin, (direction, function) in self.cells[base].items():
                if direction != "output" or self.net_of(instance, pin) is None:
                    continue
                tree = design.parse_function(function)
                self.add("data", self.net_of(instance, pin), self.bind(tree, name, instance), name, pin)
            return
        if kind == "latch":
            self.add("data", self.net_of(instance, "Q"), self.leaf(self.net_of(instance, "D"), name, "D"), name, "Q")
            return
        if kind == "scan_flop":
            state = ("state", self.flop_index[name])
            if self.net_of(instance, "QN"):
                self.add("data", self.net_of(instance, "QN"), ("not", state), name, "QN")
            return
        # Registers outside the chains keep their test-mode state
        for pin in ("D", "SE", "SI", "RESETN", "SETN", "CLK"):
            net = self.net_of(instance, pin)
            if net and pin != "CLK":
                self.sinks.setdefault(net, set()).add("register")
        value = self.register_state.get(name)
        stored = ("const", value)
        if kind == "async_flop":
            stored = ("and", [self.leaf(self.net_of(instance, "RESETN"), name, "RESETN"),
                              ("or", [("not", self.leaf(self.net_of(instance, "SETN"), name, "SETN")), stored])])
        if self.net_of(instance, "QN"):
            self.add("data", self.net_of(instance, "QN"), ("not", stored), name, "QN")

    def bind(self, tree, name, instance):
        kind = tree[0]
        if kind == "var":
            net = self.net_of(instance, tree[1])
            if net is None:
                return ("const", None)
            return self.leaf(net, name, tree[1])
        if kind == "const":
            return tree
        if kind == "not":
            return ("not", self.bind(tree[1], name, instance))
        return (kind, [self.bind(term, name, instance) for term in tree[1]])

    def next_state(self, name):
        instance = self.instances[name]
        index = self.flop_index[name]
        enable = self.leaf(self.net_of(instance, "SE"), name, "SE")
        selected = ("or", [("and", [enable, self.leaf(self.net_of(instance, "SI"), name, "SI")]),
                           ("and", [("not", enable), self.leaf(self.net_of(instance, "D"), name, "D")])])
        clock = self.leaf(self.net_of(instance, "CLK"), name, "CLK", pulse=True)
        return ("or", [("and", [clock, selected]), ("and", [("not", clock), ("state", index)])])

    # Resolution and order

    def resolve(self, leaf):
        """Node index of a leaf, or a constant for a tied or undriven net"""
        _, net, _, _, pulse = leaf
        if net.startswith("1'b"):
            return ("const", None if net[3] not in "01" else int(net[3]))
        table = self.pulse_node if pulse else self.data_node
        if net in table:
            return table[net]
        if pulse:
            return ("const", 0)
        return ("const", None)

    def references(self, expression, found):
        kind = expression[0]
        if kind == "ref":
            target = self.resolve(expression)
            if isinstance(target, int):
                found.append(target)
        elif kind == "not":
            self.references(expression[1], found)
        elif kind in ("and", "or", "xor"):
            for term in expression[1]:
                self.references(term, found)
        return found

    def order(self):
        """Topological order of the nodes, and each node's fanout"""
        count = len(self.nodes)
        self.fanin = [self.references(node.expression, []) for node in self.nodes]
        self.fanout = [[] for _ in range(count)]
        for index, sources in enumerate(self.fanin):
            for source in sources:
                self.fanout[source].append(index)
        waiting = [len(sources) for sources in self.fanin]
        ready = [index for index in range(count) if waiting[index] == 0]
        self.topological = []
        while ready:
            index = ready.pop()
            self.topological.append(index)
            for target in self.fanout[index]:
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if len(self.topological) != count:
            raise ValueError("combinational loop through %d nodes" % (count - len(self.topological)))
        self.observation_sources = [self.references(expression, []) for expression in self.observations]
        self.observation_users = [[] for _ in range(count)]
        for index, sources in enumerate(self.observation_sources):
            for source in set(sources):
                self.observation_users[source].append(index)
        self.owned = {}
        for node in self.nodes:
            if node.owner is not None:
                self.owned.setdefault(node.owner, []).append(node.index)
        self.flop_observation = {name: [index] for index, name in enumerate(self.scan_flops)}
        self.output_set = set(self.outputs)

    def fault_observations(self, nodes, extra):
        """Observations that the fault's changed nodes reach, and the nodes on the way"""
        seen = set(nodes)
        pending = list(nodes)
        reached = set(extra)
        while pending:
            index = pending.pop()
            reached.update(self.observation_users[index])
            for target in self.fanout[index]:
                if target not in seen:
                    seen.add(target)
                    pending.append(target)
        return reached, seen

    def support(self, observations):
        """Nodes that the given observations read, directly or through other nodes"""
        seen = set()
        pending = []
        for observation in observations:
            pending += self.observation_sources[observation]
        while pending:
            index = pending.pop()
            if index in seen:
                continue
            seen.add(index)
            pending += self.fanin[index]
        return seen

    def fanin_closure(self, index):
        """The node and every node that it reads, directly or through other nodes"""
        seen = set()
        pending = [index]
        while pending:
            node = pending.pop()
            if node not in seen:
                seen.add(node)
                pending += self.fanin[node]
        return seen

    def sinks_reached(self, nodes):
        """Macro or register inputs among the nets of the given nodes"""
        found = set()
        for index in nodes:
            found |= self.sinks.get(self.nodes[index].net, set())
        return found

    def ternary(self):
        """Node values under the held inputs alone, None where a free input or state decides"""
        values = [None] * len(self.nodes)
        for index in self.topological:
            values[index] = self.evaluate(self.nodes[index].expression, values)
        return values

    def evaluate(self, expression, values):
        kind = expression[0]
        if kind == "ref":
            target = self.resolve(expression)
            return target[1] if isinstance(target, tuple) else values[target]
        if kind == "const":
            return expression[1]
        if kind == "input":
            port = self.inputs[expression[1]].split("[")[0]
            return HELD_INPUTS.get(port)
        if kind in ("state", "root"):
            return None
        if kind == "not":
            value = self.evaluate(expression[1], values)
            return None if value is None else 1 - value
        results = [self.evaluate(term, values) for term in expression[1]]
        if kind == "and":
            return 0 if 0 in results else (None if None in results else 1)
        if kind == "or":
            return 1 if 1 in results else (None if None in results else 0)
        return None if None in results else sum(results) % 2

    def macro_dependence(self):
        """Whether each node and each observation can depend on macro read data in test mode, with every
        free input and scan state taken as known: 0 and 1 for held values, KNOWN, or MACRO"""
        values = [None] * len(self.nodes)
        for index in self.topological:
            node = self.nodes[index]
            values[index] = self.dependence(node.expression, values, node.owner)
        observations = [self.dependence(expression, values, None) for expression in self.observations]
        return values, observations

    def dependence(self, expression, values, owner):
        kind = expression[0]
        if kind == "ref":
            target = self.resolve(expression)
            if isinstance(target, tuple):
                return KNOWN if target[1] is None else target[1]
            return values[target]
        if kind == "const":
            if expression[1] is not None:
                return expression[1]
            return MACRO if owner is not None and self.instances[owner]["kind"] == "macro" else KNOWN
        if kind == "input":
            held = HELD_INPUTS.get(self.inputs[expression[1]].split("[")[0])
            return KNOWN if held is None else held
        if kind in ("state", "root"):
            return KNOWN
        if kind == "not":
            value = self.dependence(expression[1], values, owner)
            return 1 - value if value in (0, 1) else value
        results = [self.dependence(term, values, owner) for term in expression[1]]
        if kind == "and" and 0 in results or kind == "or" and 1 in results:
            return 0 if kind == "and" else 1
        if MACRO in results:
            return MACRO
        if KNOWN in results:
            return KNOWN
        if kind == "and":
            return 1
        if kind == "or":
            return 0
        return sum(results) % 2

    def scan_path(self, net):
        """Follow a scan path back from a net through buffers, inverters and latches: the flop or
        port it starts at, and the inversions on the way (a flop's QN counts as one)"""
        inversions = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            name, pin = source
            if name == "port":
                return ("port", pin), inversions
            instance = self.instances[name]
            if instance["kind"] == "scan_flop":
                return ("flop", name), inversions + 1
            if instance["kind"] == "latch":
                net = self.net_of(instance, "D")
                continue
            if instance["kind"] == "comb" and self.is_buffer(instance):
                if instance["base"].startswith(("INV", "CKINV")):
                    inversions += 1
                net = self.net_of(instance, [p for p, d in instance["directions"].items() if d == "input"][0])
                continue
            return None, inversions
        return None, inversions
