"""Hand-off abstract against layout"""

import os
import re
import sys

import klayout.db as db

from handoff_report import Report

# Pin edge of each interface, with every other port on the south edge
EDGE_BY_PREFIX = {"req_": "west", "rsp_": "east", "l2_": "north"}
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_NETS = ("VDD", "VSS")

report = Report("handoff pins")
failures = report.failures
fail = report.fail
stop = report.stop
database_unit = 0.001


def micron(shape):
    return str(shape.to_dtype(database_unit))


def read_layer_map(technology_file):
    with open(technology_file) as source:
        text = source.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not lefdef:
        stop(f"no LEF/DEF layer map in {technology_file}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.group(1)):
        layers[name] = (int(layer), int(datatype))
    return layers


def read_lef(lef_file, dbu):
    """Return the die size and {pin: {"use": use, "rects": [(layer, box)]}} in database units."""
    def units(value):
        return int(round(float(value) / dbu))

    size = None
    pins = {}
    pin = None
    layer = None
    with open(lef_file) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (units(words[1]), units(words[3]))
            elif words[0] == "PIN":
                pin = pins.setdefault(words[1], {"use": None, "rects": []})
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                left, bottom, right, top = (units(value) for value in words[1:5])
                pin["rects"].append((layer, db.Box(left, bottom, right, top)))
            elif pin is not None and words[0] == "POLYGON":
                stop(f"pin polygon in {lef_file} is not read by this check: {line.strip()}")
            elif words[0] == "END" and len(words) > 1 and pin is not None and pins.get(words[1]) is pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        stop(f"no SIZE in {lef_file}")
    return size, pins


def expected_edge(name):
    for prefix, edge in EDGE_BY_PREFIX.items():
        if name.startswith(prefix):
            return edge
    return "south"


def edges_touched(box, width, height):
    touched = set()
    if box.left == 0:
        touched.add("west")
    if box.right == width:
        touched.add("east")
    if box.bottom == 0:
        touched.add("south")
    if box.top == height:
        touched.add("north")
    return touched


def main():
    lef_file, gds_file, technology_file = sys.argv[1:4]
    for path in (lef_file, gds_file, technology_file):
        if not os.path.isfile(path):
            stop(f"{path} not found")

    # Read the layer map, the layout and the abstract
    layers = read_layer_map(technology_file)
    print(f"handoff pins: {len(layers)} layers in the map of {technology_file}")
    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{gds_file} has {len(tops)} top cells")
    top = tops[0]
    global database_unit
    database_unit = dbu = layout.dbu
    (width, height), pins = read_lef(lef_file, dbu)
    print(f"handoff pins: {gds_file} top cell {top.name}, {lef_file} with {len(pins)} pins")

    def shapes(name):
        if name not in layers:
            stop(f"layer {name} is not in the layer map")
        index = layout.find_layer(*layers[name])
        return top.shapes(index) if index is not None else db.Shapes()

    # Compare the outline
    outline = [shape.box for shape in shapes("DIEAREA").each() if shape.is_box()]
    die = db.Box(0, 0, width, height)
    if outline != [die]:
        fail(f"outline: LEF die {micron(die)} against GDS DIEAREA {[micron(box) for box in outline]}")
    elif top.bbox() != die:
        fail(f"outline: GDS top cell extends to {micron(top.bbox())}, beyond the die {micron(die)}")
    else:
        print(f"PASS outline {width * dbu:.3f} x {height * dbu:.3f} um in both views")

    # Collect the layout's pin shapes and labels on every metal
    metals = sorted({name.split(".")[0] for name in layers if re.fullmatch(r"M\d+\.PIN", name)})
    gds_pins = {}
    gds_labels = {}
    for metal in metals:
        gds_pins[metal] = {shape.box for shape in shapes(f"{metal}.PIN").each() if shape.is_box()}
        for shape in shapes(f"{metal}.LABEL").each(db.Shapes.STexts):
            text = shape.text
            gds_labels.setdefault(text.string, []).append((metal, db.Point(text.x, text.y)))

    # Hold each signal pin to its layout shape, label and edge
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    matched = set()
    edge_count = {}
    for name, pin in sorted(signal_pins.items()):
        if len(pin["rects"]) != 1:
            fail(f"{name}: {len(pin['rects'])} shapes in the LEF, one expected")
            continue
        layer, box = pin["rects"][0]
        if layer not in SIGNAL_LAYERS:
            fail(f"{name}: LEF pin on {layer}, outside the signal layers M1 to M7")
        if box not in gds_pins.get(layer, set()):
            fail(f"{name}: no {layer} pin shape at {micron(box)} in the GDS")
        else:
            matched.add((layer, box))
        labels = gds_labels.get(name, [])
        if not any(metal == layer and box.contains(point) for metal, point in labels):
            found = ", ".join(f"{metal} {micron(point)}" for metal, point in labels) or "none"
            fail(f"{name}: no {layer} label inside {micron(box)} in the GDS, labels: {found}")
        edge = expected_edge(name)
        touched = edges_touched(box, width, height)
        if touched != {edge}:
            fail(f"{name}: on edge {'/'.join(sorted(touched)) or 'none'}, the specification puts it on the {edge} edge")
        edge_count[edge] = edge_count.get(edge, 0) + 1
    print("handoff pins: signal pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(edge_count.items())))

    # Find pin shapes and labels in the layout that the abstract lacks
    extra = [(metal, box) for metal in metals for box in gds_pins[metal] if (metal, box) not in matched]
    for metal, box in extra[:20]:
        fail(f"GDS pin shape on {metal} at {micron(box)} belongs to no LEF pin")
    unknown = sorted(set(gds_labels) - set(signal_pins) - set(SUPPLY_NETS))
    for name in unknown[:20]:
        fail(f"GDS label {name} names no LEF pin")
    if not extra and not unknown:
        print(f"PASS {len(signal_pins)} signal pins on the same layer and place in both views, each on its edge")

    # Hold each supply pin shape to layout metal on its layer
    for net in SUPPLY_NETS:
        if net not in pins:
            fail(f"{net}: no supply pin in the LEF")
            continue
        if net in gds_labels:
            for metal, point in gds_labels[net]:
                if not any(layer == metal and box.contains(point) for layer, box in pins[net]["rects"]):
                    fail(f"{net}: GDS label on {metal} at {micron(point)} lies on no LEF {net} shape")
        else:
            print(f"NOTE {net}: the GDS has no {net} label, so its shapes are held by place and layer only")
    for metal in sorted({layer for net in SUPPLY_NETS for layer, _ in pins.get(net, {"rects": []})["rects"]}):
        metal_region = db.Region(shapes(metal))
        metal_region.merge()
        regions = {}
        for net in SUPPLY_NETS:
            regions[net] = db.Region([box for layer, box in pins.get(net, {"rects": []})["rects"] if layer == metal])
            uncovered = regions[net] - metal_region
            if not uncovered.is_empty():
                fail(f"{net}: {uncovered.count()} LEF shapes on {metal} without GDS metal, first at {micron(uncovered.bbox())}")
        shorted = metal_region.interacting(regions["VDD"]).interacting(regions["VSS"])
        if not shorted.is_empty():
            fail(f"{metal}: GDS metal at {micron(shorted.bbox())} touches both VDD and VSS pin shapes")
    supply_rects = sum(len(pins[net]["rects"]) for net in SUPPLY_NETS if net in pins)
    print(f"handoff pins: {supply_rects} supply pin shapes compared with the layout metal")

    report.finish()


if __name__ == "__main__":
    main()
