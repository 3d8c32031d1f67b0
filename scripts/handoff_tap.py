"""Hand-off TAP instruction list against the RTL, the bench and the specification"""

import glob
import os
import re
import sys

from handoff_report import Report

# IDCODE fields as IEEE 1149.1 lays them out
IDCODE_FIELDS = {"idcode": (31, 0), "version": (31, 28), "part_number": (27, 12), "manufacturer": (11, 1)}

report = Report("handoff tap")
failures = report.failures
fail = report.fail
stop = report.stop
read_text = report.read_text


def read_list(path):
    """Return {code: (instruction, bits)}, the instruction register width and {field: (bits, value)} of the IDCODE."""
    entries = {}
    fields = {}
    width = None
    table = None
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line == "code\tinstruction\tdata_register_bits":
            table = entries
            continue
        if line == "field\tbits\tvalue":
            table = fields
            continue
        columns = line.split("\t")
        if table is entries and len(columns) == 3 and re.fullmatch(r"[01]+", columns[0]) and columns[2].isdigit():
            if width is not None and len(columns[0]) != width:
                stop(f"codes of different widths in {path}")
            width = len(columns[0])
            entries[columns[0]] = (columns[1], int(columns[2]))
        elif table is fields and len(columns) == 3 and re.fullmatch(r"\d+:\d+", columns[1]) \
                and re.fullmatch(r"0x[0-9A-Fa-f]+", columns[2]):
            high, low = (int(bit) for bit in columns[1].split(":"))
            fields[columns[0]] = ((high, low), int(columns[2], 16))
        else:
            stop(f"unparsed line in {path}: {line}")
    if not entries:
        stop(f"no instructions in {path}")
    missing = [name for name in IDCODE_FIELDS if name not in fields]
    if missing:
        stop(f"no IDCODE {', '.join(missing)} in {path}")
    return entries, width, fields


def evaluate(expression, constants):
    """Evaluate a constant expression of integers and localparams."""
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(constants.get(match.group(0), match.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*()]+", text):
        stop(f"cannot evaluate {expression}")
    return eval(text)


def rtl_decode(path):
    """Return the IR width, {code: name} and {name: data register bits} from the TAP's decode."""
    text = read_text(path)
    constants = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
    declared = re.search(r"logic\s*\[(\d+):0\]\s*ir\s*;", text)
    if not declared:
        stop(f"no instruction register ir in {path}")
    width = int(declared.group(1)) + 1

    # Read the codes, leaving out the value that Capture-IR loads
    captured = set(re.findall(r"ir_shift\s*<=\s*(IR_\w+)\s*;", text))
    codes = {}
    for name, bits, code in re.findall(r"localparam\s+logic\s*\[(?:\d+):0\]\s+(IR_\w+)\s*=\s*(\d+)'b([01]+)\s*;", text):
        if int(bits) != width:
            fail(f"RTL: {name} is {bits} bits, the instruction register {width}")
        if name in captured:
            continue
        if code in codes:
            fail(f"RTL: {name} and {codes[code]} share code {code}")
        codes[code] = name[3:]
    if not codes:
        stop(f"no instruction codes in {path}")

    # Hold each code to a comparison that decodes it
    for code, name in codes.items():
        if not re.search(rf"\bir(?:_shift)?\s*==\s*IR_{name}\b", text):
            fail(f"RTL: IR_{name} is declared but never decoded")

    # Find where tdi enters the data shift register under each select
    selects = dict(re.findall(r"assign\s+(\w+)\s*=\s*ir\s*==\s*IR_(\w+)\s*;", text))
    inputs = dict(re.findall(r"assign\s+(\w+)\s*=\s*(\w+)\s*\?\s*tdi\s*:", text))
    shift = re.search(r"SHIFT_DR\s*&&[^\n]*begin\s*dr_shift\s*<=\s*\{([^{}]*)\}\s*;", text)
    if not shift:
        stop(f"no shift of dr_shift in {path}")
    parts = [part.strip() for part in shift.group(1).split(",")]
    lengths = {}
    position = 0
    for part in reversed(parts):
        select = re.fullmatch(r"dr_shift\[(.+):(.+)\]", part)
        if select:
            position += evaluate(select.group(1), constants) - evaluate(select.group(2), constants) + 1
        elif part in inputs and inputs[part] in selects:
            position += 1
            lengths[selects[inputs[part]]] = position
        else:
            stop(f"unparsed part {part} of the dr_shift shift in {path}")
    if not re.search(r"bypass_shift\s*<=\s*tdi\s*;", text):
        stop(f"no one-bit bypass register in {path}")
    return width, codes, lengths


def bench_uses(paths, names):
    """Return the IR localparams, and each instruction load with the names and shift length that follow it."""
    named = {}
    selections = []
    for path in paths:
        lines = read_text(path).splitlines()
        local = {name: int(value) for name, value in
                 re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", "\n".join(lines))}
        for number, line in enumerate(lines):
            place = f"{os.path.basename(path)}:{number + 1}"
            match = re.search(r"localparam\s+logic\s*\[\d+:0\]\s+IR_(\w+)\s*=\s*\d+'b([01]+)\s*;", line)
            if match:
                named.setdefault(match.group(1), set()).add((match.group(2), place))
            match = re.search(r"\b(?:select|arm|tap_instruction)\((IR_\w+|\d+'b[01]+)\)", line)
            if not match:
                continue

            # Take a bare code's name from the next line, and a shift length from the next four
            following = lines[number + 1:number + 5]
            mentioned = set()
            if following and not match.group(1).startswith("IR_"):
                mentioned = {name for name in names if re.search(rf"\b{name}\b", following[0])}
                if "check_bypass" in following[0]:
                    mentioned.add("BYPASS")
                if "check_idcode" in following[0]:
                    mentioned.add("IDCODE")
            length = re.search(r"(?:shift_dr|tap_data)\((\w+)", "\n".join(following))
            if length:
                value = length.group(1)
                length = int(value) if value.isdigit() else local.get(value)
            selections.append((place, match.group(1), mentioned, length))
    return named, selections


def bit_field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def literal_bits(expression):
    """Return the bits of a sized literal or a concatenation of them as a string, high bit first, or None."""
    parts = expression.strip()
    if parts.startswith("{") and parts.endswith("}"):
        parts = parts[1:-1]
    bits = ""
    for part in parts.split(","):
        literal = re.fullmatch(r"\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*", part)
        if not literal:
            return None
        number = int(literal.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[literal.group(2)])
        size = int(literal.group(1))
        if number >= 1 << size:
            return None
        bits += format(number, f"0{size}b")
    return bits


def rtl_idcode(path):
    """Return the IDCODE constant of the TAP."""
    declared = re.search(r"localparam\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*([^;]+);", read_text(path))
    if not declared:
        stop(f"no 32-bit IDCODE localparam in {path}")
    bits = literal_bits(declared.group(1))
    if bits is None or len(bits) != 32:
        stop(f"cannot read the IDCODE {declared.group(1).strip()} in {path}")
    return int(bits, 2)


def bench_idcodes(paths):
    """Return the bench's 32-bit IDCODE constants and the field comparisons that guard an IDCODE fields error."""
    constants = []
    comparisons = []
    for path in paths:
        lines = read_text(path).splitlines()
        for number, line in enumerate(lines):
            place = f"{os.path.basename(path)}:{number + 1}"
            declared = re.search(r"localparam\s+logic\s*\[31:0\]\s*(IDCODE\w*)\s*=\s*([^;]+);", line)
            if declared:
                bits = literal_bits(declared.group(2))
                if bits is None or len(bits) != 32:
                    stop(f"cannot read {declared.group(1)} = {declared.group(2).strip()} at {place}")
                constants.append((place, declared.group(1), int(bits, 2)))
            if number + 1 < len(lines) and "IDCODE fields" in lines[number + 1]:
                for high, low, size, base, digits in re.findall(
                        r"\w+\[(\d+)(?::(\d+))?\]\s*!==\s*(\d+)'([bh])([0-9a-fA-F_]+)", line):
                    low = low or high
                    value = int(digits.replace("_", ""), {"b": 2, "h": 16}[base])
                    comparisons.append((place, int(high), int(low), value))
    return constants, comparisons


def spec_table(path):
    """Return {code: (instruction, bits)} from the instruction table of the interface specification."""
    text = read_text(path)
    section = re.search(r"\nInstructions\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not section:
        stop(f"no Instructions section in {path}")
    entries = {}
    for codes, name, bits in re.findall(r"\* - ([01]{3}(?:, [01]{3})*)\s*\n\s*- (\w+)\s*\n\s*- (\d+) bits?", section.group(1)):
        for code in codes.split(", "):
            entries[code] = (name, int(bits))
    if not entries:
        stop(f"no instructions in the table of {path}")
    return entries


def main():
    list_file, rtl_file, spec_file = sys.argv[1:4]
    bench_files = sys.argv[4:]
    entries, width, fields = read_list(list_file)
    idcode = fields["idcode"][1]
    print(f"handoff tap: {len(entries)} codes of {width} bits and IDCODE 0x{idcode:08X} in {list_file}")

    # Hold the IDCODE fields of the list to its value
    for name, (bits, value) in sorted(fields.items()):
        high, low = bits
        if name in IDCODE_FIELDS and bits != IDCODE_FIELDS[name]:
            fail(f"list: IDCODE {name} at bits {high}:{low}, expected {IDCODE_FIELDS[name][0]}:{IDCODE_FIELDS[name][1]}")
        elif bit_field(idcode, high, low) != value:
            fail(f"list: IDCODE {name} 0x{value:X} differs from bits {high}:{low} of 0x{idcode:08X}")
    if idcode & 1 != 1:
        fail(f"list: IDCODE 0x{idcode:08X} must end in 1")

    # Hold the list to the RTL's decode
    rtl_width, codes, lengths = rtl_decode(rtl_file)
    if rtl_width != width or len(entries) != 2 ** width:
        fail(f"RTL: instruction register of {rtl_width} bits, list has {len(entries)} codes of {width} bits")
    for code, (name, bits) in sorted(entries.items()):
        expected = codes.get(code, "BYPASS")
        expected_bits = lengths.get(expected, 1)
        if name != expected or bits != expected_bits:
            fail(f"RTL: code {code} decodes to {expected} with {expected_bits} bits, list has {name} with {bits}")
    if entries.get("1" * width, ("",))[0] != "BYPASS":
        fail(f"list: code {'1' * width} must be BYPASS")
    rtl_value = rtl_idcode(rtl_file)
    if rtl_value != idcode:
        fail(f"RTL: IDCODE 0x{rtl_value:08X}, list has 0x{idcode:08X}")
    rtl_failures = [text for text in failures if text.startswith("RTL") or text.startswith("list")]
    if not rtl_failures:
        print(f"PASS RTL: {len(codes)} decoded instructions, the rest BYPASS, data registers "
              + ", ".join(f"{name} {bits}" for name, bits in sorted(lengths.items()))
              + f", IDCODE 0x{idcode:08X} (version 0x{fields['version'][1]:X})")

    # Hold the list to the bench's codes and shift lengths
    by_name = {}
    for code, (name, bits) in entries.items():
        by_name.setdefault(name, set()).add(code)
    named, selections = bench_uses(bench_files, set(by_name))
    count = len(failures)
    for name, uses in sorted(named.items()):
        for code, place in sorted(uses):
            if code not in by_name.get(name, set()):
                fail(f"bench {place}: IR_{name} is {code}, the list gives {sorted(by_name.get(name, []))}")
    for place, argument, mentioned, length in selections:
        if argument.startswith("IR_"):
            if argument[3:] not in named:
                fail(f"bench {place}: {argument} is not declared in the bench")
                continue
            code = sorted(named[argument[3:]])[0][0]
            mentioned = {argument[3:]}
        else:
            code = argument.split("'b")[1]
        if code not in entries:
            fail(f"bench {place}: code {code} is not in the list")
            continue
        name, bits = entries[code]
        if mentioned and mentioned != {name}:
            fail(f"bench {place}: code {code} used as {'/'.join(sorted(mentioned))}, the list gives {name}")
        elif not mentioned and length is None:
            fail(f"bench {place}: cannot tell which instruction code {code} stands for")
        elif length is not None and (bits > 1 or not mentioned) and length != bits:
            fail(f"bench {place}: shifts {length} bits after loading {code}, the list gives {name} with {bits}")
    if len(failures) == count:
        print(f"PASS bench: {sum(len(uses) for uses in named.values())} instruction constants and "
              f"{len(selections)} instruction loads agree with the list")

    # Hold the list's IDCODE to the values and fields that the bench expects
    count = len(failures)
    constants, comparisons = bench_idcodes(bench_files)
    if not constants:
        fail("bench: no 32-bit IDCODE constant in the bench files")
    for place, name, value in constants:
        if value != idcode:
            fail(f"bench {place}: {name} is 0x{value:08X}, the list gives 0x{idcode:08X}")
    for place, high, low, value in comparisons:
        expected = bit_field(idcode, high, low)
        if value != expected:
            fail(f"bench {place}: expects 0x{value:X} at IDCODE bits {high}:{low}, the list gives 0x{expected:X}")
    if len(failures) == count:
        print(f"PASS bench: {len(constants)} IDCODE constants and {len(comparisons)} field checks "
              f"agree with 0x{idcode:08X}")

    # Hold the list to the specification's table
    count = len(failures)
    for code, row in sorted(spec_table(spec_file).items()):
        if entries.get(code) != row:
            fail(f"specification: code {code} is {row[0]} with {row[1]} bits, list has {entries.get(code)}")
    if len(failures) == count:
        print("PASS specification: every code, instruction and register length agrees with the list")

    report.finish()


if __name__ == "__main__":
    main()
