#!/usr/bin/env python3
"""Cell area by floorplan region of a placed or routed DEF

region_density.py DEF LEF...

The regions follow the data banks: the bank field's outer edges cut off the west and east
bands, the banks' lower and upper edges the south and north strips, and the open space
between the banks inside the field splits into lane strips (between two banks on a level)
and channels (between levels). A cell counts in the region that holds its centre. The free
area leaves out the macros and the 2 um halo in which the rows are cut.
"""

import re
import sys

HALO = 2.0
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    cells = []
    macros = []
    die = None
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as handle:
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += line.rstrip("\n") + " "
                if not line.rstrip().endswith(";"):
                    continue
                match = component.match(pending)
                pending = ""
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    raise SystemExit(f"region density: FAIL: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
                if master.startswith("fakeram_256x64"):
                    macros.append(("bank", box))
                elif master.startswith("fake"):
                    macros.append(("macro", box))
                elif not master.startswith(SKIPPED):
                    cells.append((box, width * height))
    if die is None:
        raise SystemExit(f"region density: FAIL: no DIEAREA in {path}")
    return die, cells, macros


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(0.0, width) * max(0.0, height)


def clip_box(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def regions_of(die, banks):
    x0 = min(box[0] for box in banks)
    x1 = max(box[2] for box in banks)
    y0 = min(box[1] for box in banks)
    y1 = max(box[3] for box in banks)
    regions = [
        ("west band", (die[0], die[1], x0, die[3])),
        ("east band", (x1, die[1], die[2], die[3])),
        ("south strip", (x0, die[1], x1, y0)),
        ("north strip", (x0, y1, x1, die[3])),
    ]

    # Levels of banks and the open stretches between them
    levels = sorted({(box[1], box[3]) for box in banks})
    for index, (low, high) in enumerate(levels):
        on_level = sorted(box for box in banks if (box[1], box[3]) == (low, high))
        for left, right in zip(on_level, on_level[1:]):
            if right[0] - left[2] > 2 * HALO:
                regions.append((f"lane strip {left[2]:.1f}-{right[0]:.1f}, level {index}", (left[2], low, right[0], high)))
        if index + 1 < len(levels):
            next_low = levels[index + 1][0]
            regions.append((f"channel above level {index}", (x0, high, x1, next_low)))
    return regions


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: region_density.py DEF LEF...")
    sizes = read_sizes(sys.argv[2:])
    die, cells, macros = read_def(sys.argv[1], sizes)
    banks = [box for kind, box in macros if kind == "bank"]
    if len(banks) != 8:
        raise SystemExit(f"region density: FAIL: {len(banks)} data banks in {sys.argv[1]}, not 8")
    keepouts = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for kind, box in macros]
    regions = regions_of(die, banks)

    # Sum each region's cells by centre
    totals = {name: 0.0 for name, _ in regions}
    placed = 0
    for box, area in cells:
        cx = (box[0] + box[2]) / 2
        cy = (box[1] + box[3]) / 2
        for name, region in regions:
            if region[0] <= cx < region[2] and region[1] <= cy < region[3]:
                totals[name] += area
                placed += 1
                break
    print(f"region density: {sys.argv[1]}, {len(cells)} cells, {placed} in the regions below")
    print(f"{'region':40} {'cells um2':>10} {'free um2':>10} {'density':>8}")
    for name, region in regions:
        area = (region[2] - region[0]) * (region[3] - region[1])
        pieces = [clip for clip in (clip_box(region, keepout) for keepout in keepouts) if clip]
        blocked = sum(overlap(piece, piece) for piece in pieces)
        blocked -= sum(overlap(a, b) for index, a in enumerate(pieces) for b in pieces[index + 1:])
        free = area - blocked
        density = 100.0 * totals[name] / free if free > 0 else 0.0
        print(f"{name:40} {totals[name]:10.1f} {free:10.1f} {density:7.1f}%")
    if placed != len(cells):
        raise SystemExit(f"region density: FAIL: {len(cells) - placed} cells in no region")


if __name__ == "__main__":
    main()
