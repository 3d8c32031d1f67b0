"""Footprint comparison of two abstracts: outline and signal pins"""

import re
import sys


def read_abstract(path):
    with open(path) as source:
        text = source.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"lef footprint: FAIL: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN ([-\d.]+) ([-\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"lef footprint: FAIL: no SIZE in {path}")
    outline = (origin.groups() if origin else ("0", "0")) + size.groups()

    # Collect each pin's direction, use and shapes by layer
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, tuple(float(value) for value in line.split()[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        sys.exit(f"lef footprint: FAIL: no PIN in {path}")
    return macro.group(1), outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_footprint.py REFERENCE.lef OTHER.lef")
    reference_file, other_file = sys.argv[1:3]
    reference_name, reference_outline, reference_pins = read_abstract(reference_file)
    other_name, other_outline, other_pins = read_abstract(other_file)
    failures = 0

    # Compare the macro name and outline
    print(f"lef footprint: {other_file} against {reference_file}")
    if reference_name != other_name or reference_outline != other_outline:
        print(f"FAIL outline: {reference_name} {reference_outline} against {other_name} {other_outline}")
        failures += 1
    else:
        print(f"PASS outline: {other_name}, origin {other_outline[0]} {other_outline[1]}, size {other_outline[2]} x {other_outline[3]} um")

    # Compare every signal pin, and report the supply pins apart
    signals = [name for name, pin in reference_pins.items() if pin[1] not in ("POWER", "GROUND")]
    supplies = [name for name, pin in reference_pins.items() if pin[1] in ("POWER", "GROUND")]
    missing = sorted(set(name for name, pin in other_pins.items() if pin[1] not in ("POWER", "GROUND")) ^ set(signals))
    changed = [name for name in signals if name in other_pins and other_pins[name] != reference_pins[name]]
    if missing or changed:
        print(f"FAIL pins: {len(missing)} not in both, {len(changed)} changed, such as {(missing + changed)[:5]}")
        failures += 1
    else:
        print(f"PASS pins: {len(signals)} signal pins with the same direction, layer and shapes")
    for name in supplies:
        same = name in other_pins and other_pins[name] == reference_pins[name]
        shapes = len(other_pins[name][2]) if name in other_pins else 0
        print(f"INFO supply {name}: {shapes} shapes, {'the same as' if same else 'different from'} the reference's {len(reference_pins[name][2])}")

    if failures:
        print(f"lef footprint: {failures} differences")
        sys.exit(1)
    print("lef footprint: outline and signal pins match")


if __name__ == "__main__":
    main()
