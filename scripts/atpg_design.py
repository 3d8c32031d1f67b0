"""Gate-level design for stuck-at fault analysis"""

import glob
import gzip
import os
import re

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeram", "fakeregfile")
CLOCK_PORTS = ("clk", "axi_clk", "tck")

# Sequential cells, by master prefix: data inputs, clock pin, outputs
SEQUENTIAL = {
    "SDFH": ("scan_flop", ("D", "SI", "SE"), "CLK", ("QN",)),
    "DFFHQN": ("flop", ("D",), "CLK", ("QN",)),
    "DFFASRHQN": ("async_flop", ("D", "RESETN", "SETN"), "CLK", ("QN",)),
    "DLL": ("latch", ("D",), "CLK", ("Q",)),
    "ICG": ("clock_gate", ("ENA", "SE"), "CLK", ("GCLK",)),
}


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def sequential_kind(master):
    for prefix, description in SEQUENTIAL.items():
        if master.startswith(prefix):
            return description
    return None


# Liberty functions

def tokenize(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']", text)


def parse_function(text):
    """Parse a Liberty function into nested tuples: ('var', name), ('const', v), ('not', x),
    ('and', [..]), ('or', [..]), ('xor', [..])"""
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")", "*", "&", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced parentheses in " + text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError("unexpected %r in %s" % (token, text))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError("trailing text in " + text)
    return tree


def evaluate(tree, values):
    """Evaluate a function tree in three values (0, 1, None for unknown)"""
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1])
    if kind == "const":
        return tree[1]
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return None if None in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return None if None in results else 0
    if None in results:
        return None
    return sum(results) % 2


def read_liberty(paths, wanted):
    """Pins and output functions of the wanted base cell names"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = base_name(match.group(1))
            if name not in wanted or name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if not direction or direction.group(1) == "internal":
                    continue
                pins[pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            cells[name] = pins
    return cells


def liberty_paths(platform):
    paths = []
    for pattern in ("asap7sc7p5t_*_RVT_TT_*.lib*",):
        paths += sorted(glob.glob(os.path.join(platform, "lib", "NLDM", pattern)))
    return paths


# Netlist

def strip_name(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_top(text, separator):
    """Split at separators outside braces and parentheses"""
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


class Netlist:
    def __init__(self, path):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = []
        self.read(path)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression_bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in split_top(text.strip()[1:-1], ","):
                bits += self.expression_bits(part)
            return bits
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", text)
        if constant:
            digits = constant.group(2).replace("_", "")
            width = int(constant.group(1))
            digits = digits.rjust(width, "0")[-width:]
            return ["1'b" + digit.lower() for digit in digits]
        if text.startswith("\\"):
            match = re.match(r"(\\\S+)\s*(\[\s*\d+\s*\])?$", text)
            name = strip_name(match.group(1))
            if match.group(2):
                return ["%s[%s]" % (name, match.group(2).strip("[] "))]
            return self.bits(name)
        match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*(\d+)\s*(:\s*(\d+)\s*)?\])?$", text)
        if not match:
            raise ValueError("cannot read connection " + text)
        name = match.group(1)
        if match.group(2) is None:
            return self.bits(name)
        if match.group(5) is None:
            return ["%s[%s]" % (name, match.group(3))]
        msb, lsb = int(match.group(3)), int(match.group(5))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not header:
            raise ValueError("no module in " + path)
        self.module = header.group(1)
        if len(re.findall(r"\bmodule\s", text)) != 1:
            raise ValueError("%s holds more than one module" % path)
        body = text[text.index(";", header.end()) + 1: text.rindex("endmodule")]
        statements = self.statements(body)
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                declaration = re.match(r"\s*(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                       statement, re.S)
                names = [strip_name(name) for name in split_top(declaration.group(5), ",") if name.strip()]
                for name in names:
                    if declaration.group(2):
                        self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if keyword == "input":
                        self.inputs.append(name)
                    elif keyword == "output":
                        self.outputs.append(name)
                    elif keyword == "inout":
                        raise ValueError("inout port %s" % name)
                continue
            if keyword == "assign":
                raise ValueError("assign statements are not read: " + statement[:80])
            master = keyword
            if master.startswith(PHYSICAL):
                continue
            rest = words[1]
            if rest.startswith("\\"):
                split = re.match(r"(\\\S+)\s*(.*)$", rest, re.S)
            else:
                split = re.match(r"([A-Za-z_][A-Za-z0-9_$\[\].]*)\s*(.*)$", rest, re.S)
            name = strip_name(split.group(1))
            connections = split.group(2).strip()
            if not (connections.startswith("(") and connections.endswith(")")):
                raise ValueError("cannot read instance " + name)
            pins = {}
            for item in split_top(connections[1:-1], ","):
                item = item.strip()
                if not item:
                    continue
                pin = re.match(r"\.\s*([A-Za-z0-9_]+)\s*\((.*)\)$", item, re.S)
                if not pin:
                    raise ValueError("cannot read pin %s of %s" % (item, name))
                pins[pin.group(1)] = self.expression_bits(pin.group(2))
            self.instances.append((master, name, pins))

    @staticmethod
    def statements(body):
        """Split at semicolons that end statements, keeping escaped names whole"""
        statements = []
        start = 0
        index = 0
        length = len(body)
        while index < length:
            char = body[index]
            if char == "\\":
                while index < length and not body[index].isspace():
                    index += 1
                continue
            if char == ";":
                statements.append(body[start:index].strip())
                start = index + 1
            index += 1
        return [statement for statement in statements if statement]
