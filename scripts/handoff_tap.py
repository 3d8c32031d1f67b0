"""Hand-off TAP instruction list against the RTL, the bench and the specification"""

import glob
import os
import re
import sys

from handoff_report import Report

report = Report("handoff tap")
failures = report.failures
fail = report.fail
stop = report.stop
read_text = report.read_text


def read_list(path):
    """Return {code: (instruction, bits)} and the instruction register width."""
    entries = {}
    width = None
    for line in read_text(path).splitlines():
        if line.startswith("#") or line.startswith("code\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"[01]+", fields[0]) or not fields[2].isdigit():
            stop(f"unparsed line in {path}: {line}")
        if width is not None and len(fields[0]) != width:
            stop(f"codes of different widths in {path}")
        width = len(fields[0])
        entries[fields[0]] = (fields[1], int(fields[2]))
    if not entries:
        stop(f"no instructions in {path}")
    return entries, width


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
    entries, width = read_list(list_file)
    print(f"handoff tap: {len(entries)} codes of {width} bits in {list_file}")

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
    rtl_failures = [text for text in failures if text.startswith("RTL") or text.startswith("list")]
    if not rtl_failures:
        print(f"PASS RTL: {len(codes)} decoded instructions, the rest BYPASS, data registers "
              + ", ".join(f"{name} {bits}" for name, bits in sorted(lengths.items())))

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
