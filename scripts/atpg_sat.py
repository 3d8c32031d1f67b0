"""Dual-rail miters as clauses, proved under a conflict budget"""

import pysat
from pysat.solvers import Solver

SOLVER = "minisat22"
VERSION = pysat.__version__
TRUE = 1
FALSE = -1


class Clauses:
    """Clauses of AND gates over literals, with constants folded and equal gates shared"""

    def __init__(self):
        self.top = 1
        self.clauses = [[TRUE]]
        self.gates = {}

    def new(self):
        self.top += 1
        return self.top

    def gate_and(self, literals):
        unique = set()
        for literal in literals:
            if literal == FALSE or -literal in unique:
                return FALSE
            if literal != TRUE:
                unique.add(literal)
        if not unique:
            return TRUE
        if len(unique) == 1:
            return unique.pop()
        key = tuple(sorted(unique))
        output = self.gates.get(key)
        if output is None:
            output = self.new()
            for literal in key:
                self.clauses.append([-output, literal])
            self.clauses.append([output] + [-literal for literal in key])
            self.gates[key] = output
        return output

    def gate_or(self, literals):
        return -self.gate_and([-literal for literal in literals])


class Miter:
    """A fault-free and a faulty copy of the fault's observation cone, each signal a pair of literals
    (known 1, known 0), so that X is (0, 0); detect asks for an observation known in both copies and
    different"""

    def __init__(self, graph, fault, fault_nodes, observations, free_unknowns, held):
        self.graph = graph
        self.fault = fault
        self.fault_nodes = set(fault_nodes)
        self.observations = observations
        self.free_unknowns = free_unknowns
        self.held = held
        self.free = []
        self.free_index = {}
        self.free_literal = []
        self.clauses = Clauses()
        self.good = {}
        self.bad = {}

    def variable(self, key):
        if key not in self.free_index:
            self.free_index[key] = len(self.free)
            self.free.append(key)
            self.free_literal.append(self.clauses.new())
        literal = self.free_literal[self.free_index[key]]
        return (literal, -literal)

    @staticmethod
    def constant(value):
        return (TRUE, FALSE) if value else (FALSE, TRUE)

    def source(self, expression, owner_key):
        kind = expression[0]
        if kind == "const":
            if expression[1] is None:
                return self.variable(("unknown",) + owner_key) if self.free_unknowns else (FALSE, FALSE)
            return self.constant(expression[1])
        if kind == "input":
            port = self.graph.inputs[expression[1]].split("[")[0]
            if port in self.held:
                return self.constant(self.held[port])
            return self.variable(("input", expression[1]))
        if kind == "state":
            return self.variable(("state", expression[1]))
        if kind == "root":
            return self.constant(expression[1])
        raise ValueError(kind)

    def rails(self, expression, faulty, owner_key):
        kind = expression[0]
        if kind == "ref":
            target = self.graph.resolve(expression)
            if isinstance(target, tuple):
                pair = self.source(target, ("leaf", expression[1]))
            elif faulty and target in self.bad:
                pair = self.bad[target]
            else:
                pair = self.good[target]
            name, pin, value = self.fault
            if faulty and expression[2] == name and expression[3] == pin:
                pair = self.constant(0 if expression[4] else value)
            return pair
        if kind in ("const", "input", "state", "root"):
            return self.source(expression, owner_key)
        if kind == "not":
            high, low = self.rails(expression[1], faulty, owner_key)
            return (low, high)
        pairs = [self.rails(term, faulty, owner_key) for term in expression[1]]
        clauses = self.clauses
        binary = all(high == -low for high, low in pairs)
        if kind == "and":
            high = clauses.gate_and([pair[0] for pair in pairs])
            return (high, -high) if binary else (high, clauses.gate_or([pair[1] for pair in pairs]))
        if kind == "or":
            high = clauses.gate_or([pair[0] for pair in pairs])
            return (high, -high) if binary else (high, clauses.gate_and([pair[1] for pair in pairs]))
        high, low = pairs[0]
        for other_high, other_low in pairs[1:]:
            both = binary or high == -low and other_high == -other_low
            next_high = clauses.gate_or([clauses.gate_and([high, other_low]), clauses.gate_and([low, other_high])])
            if both:
                high, low = next_high, -next_high
            else:
                high, low = next_high, clauses.gate_or([clauses.gate_and([high, other_high]),
                                                        clauses.gate_and([low, other_low])])
        return (high, low)

    def build(self, cone, support):
        """Clauses of both copies over the support, and the detect clause"""
        graph = self.graph
        name, pin, value = self.fault
        for index in graph.topological:
            if index not in support:
                continue
            node = graph.nodes[index]
            self.good[index] = self.rails(node.expression, False, ("node", index))
            if index in cone:
                pair = self.rails(node.expression, True, ("node", index))
                if index in self.fault_nodes and node.owner == name and node.pin == pin:
                    pair = self.constant(0 if node.kind == "pulse" else value)
                self.bad[index] = pair
        clauses = self.clauses
        terms = []
        for observation in self.observations:
            good = self.rails(graph.observations[observation], False, ("observation", observation))
            bad = self.rails(graph.observations[observation], True, ("observation", observation))
            terms.append(clauses.gate_or([clauses.gate_and([good[0], bad[1]]), clauses.gate_and([good[1], bad[0]])]))
        clauses.clauses.append(terms or [FALSE])
        return clauses

    def can_be_unknown(self, index, support, budget):
        """Whether a node of the fault-free copy can be X for some value of the free inputs and states"""
        graph = self.graph
        for node in graph.topological:
            if node in support:
                self.good[node] = self.rails(graph.nodes[node].expression, False, ("node", node))
        high, low = self.good[index]
        self.clauses.clauses += [[-high], [-low]]
        with Solver(name=SOLVER, bootstrap_with=self.clauses.clauses) as solver:
            solver.conf_budget(budget)
            return solver.solve_limited()

    def solve(self, budget):
        """sat with the free bits, unsat, or undecided when the budget runs out, and the conflicts spent"""
        with Solver(name=SOLVER, bootstrap_with=self.clauses.clauses) as solver:
            solver.conf_budget(budget)
            result = solver.solve_limited()
            conflicts = solver.accum_stats().get("conflicts", 0)
            if result is None:
                return "undecided", None, conflicts
            if not result:
                return "unsat", None, conflicts
            model = solver.get_model()
        bits = []
        for literal in self.free_literal:
            bits.append(1 if literal <= len(model) and model[literal - 1] > 0 else 0)
        return "sat", bits, conflicts
