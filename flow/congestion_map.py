"""Congestion map from global routing guides

Usage: python3 flow/congestion_map.py GUIDES DEF OUT.png [WIDTH]
"""

import re
import struct
import sys
import zlib

# Track pitch in nm, the share of tracks left after straps and the 0.25 adjustment, and direction
LAYERS = {
    "M2": (39, 0.75 * 0.93, "h"),
    "M3": (36, 0.75, "v"),
    "M4": (48, 0.75, "h"),
    "M5": (48, 0.75 * 0.96, "v"),
    "M6": (64, 0.75 * 0.86, "h"),
    "M7": (64, 0.75 * 0.94, "v"),
}
TILE = 5


def read_die(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) for value in match.groups()]
    raise SystemExit("no DIEAREA in " + def_path)


def read_guides(guide_path):
    boxes = []
    with open(guide_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                boxes.append((x0, y0, x1, y1, fields[4]))
    return boxes


def read_banks(def_path, width=16720, height=42000, names=None):
    banks = []
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) fakeram_256x64 .*?\( (-?\d+) (-?\d+) \)", line)
            if match:
                x, y = int(match.group(2)), int(match.group(3))
                banks.append((x, y, x + width, y + height))
                if names is not None:
                    number = re.search(r"bank\D{0,3}(\d+)", match.group(1))
                    names.append(number.group(1) if number else match.group(1))
    return banks


def bank_crossings(boxes, banks, names):
    for name, (x0, y0, x1, y1) in sorted(zip(names, banks)):
        middle = (x0 + x1) // 2
        nets = sum(1 for bx0, by0, bx1, by1, layer in boxes
                   if layer == "M6" and bx0 < middle < bx1 and by0 >= y0 and by1 <= y1)
        tracks = (y1 - y0) // 64
        print(f"congestion map: bank {name}: {nets} M6 wires cross it, {tracks} tracks there")


def column_crossings(boxes, banks):
    columns = {}
    for x0, y0, x1, y1 in banks:
        span = columns.setdefault(x0, [x1, y0, y1])
        span[1] = min(span[1], y0)
        span[2] = max(span[2], y1)
    for index, (x0, (x1, y0, y1)) in enumerate(sorted(columns.items())):
        middle = (x0 + x1) // 2
        nets = sum(1 for bx0, by0, bx1, by1, layer in boxes
                   if layer == "M6" and bx0 < middle < bx1 and by0 >= y0 and by1 <= y1)
        tracks = (y1 - y0) // 64
        print(f"congestion map: column {index}: {nets} M6 wires cross level with the banks, {tracks} tracks there")


def gcell_size(boxes):
    sizes = {}
    for x0, y0, x1, y1, _ in boxes:
        size = min(x1 - x0, y1 - y0)
        sizes[size] = sizes.get(size, 0) + 1
    return max(sizes, key=sizes.get)


def colour(ratio):
    if ratio <= 0.0:
        return (0, 0, 0)
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 60)), (0.4, (0, 80, 255)), (0.6, (0, 200, 0)), (0.8, (255, 230, 0)), (1.0, (255, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    guide_path, def_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
    die_x0, die_y0, die_x1, die_y1 = read_die(def_path)
    boxes = read_guides(guide_path)
    size = gcell_size(boxes)
    names = []
    banks = read_banks(def_path, names=names)
    column_crossings(boxes, banks)
    bank_crossings(boxes, banks, names)
    columns = (die_x1 - die_x0 + size - 1) // size
    rows = (die_y1 - die_y0 + size - 1) // size
    print(f"congestion map: {len(boxes)} guides, gcell {size / 1000:.2f} um, {columns} x {rows} gcells")

    # Add each guide's demand to the gcells it covers
    # Only boxes that run along their layer over more than one gcell carry a wire;
    # a box of one gcell reaches a via or a pin.
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    for x0, y0, x1, y1, layer in boxes:
        along = (x1 - x0) if LAYERS[layer][2] == "h" else (y1 - y0)
        if along <= size:
            continue
        for row in range(max(0, (y0 - die_y0) // size), min(rows, (y1 - die_y0 - 1) // size + 1)):
            for column in range(max(0, (x0 - die_x0) // size), min(columns, (x1 - die_x0 - 1) // size + 1)):
                demand[layer][row][column] += 1

    # Take the fullest layer of each tile of 5 by 5 gcells
    tile_rows = (rows + TILE - 1) // TILE
    tile_columns = (columns + TILE - 1) // TILE
    ratio = [[0.0] * tile_columns for _ in range(tile_rows)]
    for layer, (pitch, free, _) in LAYERS.items():
        capacity = TILE * TILE * size / pitch * free
        layer_ratios = []
        for tile_row in range(tile_rows):
            for tile_column in range(tile_columns):
                used = sum(demand[layer][row][column]
                           for row in range(tile_row * TILE, min(rows, (tile_row + 1) * TILE))
                           for column in range(tile_column * TILE, min(columns, (tile_column + 1) * TILE)))
                ratio[tile_row][tile_column] = max(ratio[tile_row][tile_column], used / capacity)
                layer_ratios.append(used / capacity)
        print(f"congestion map: {layer} peak {100 * max(layer_ratios):.0f}%, mean {100 * sum(layer_ratios) / len(layer_ratios):.0f}%, "
              f"{sum(value > 1.0 for value in layer_ratios)} tiles over 100%")
    rows, columns = tile_rows, tile_columns
    fullest = max(max(line) for line in ratio)
    over = sum(value > 1.0 for line in ratio for value in line)
    above_90 = sum(value > 0.9 for line in ratio for value in line)
    print(f"congestion map: fullest tile {100 * fullest:.0f}%, {above_90} tiles above 90%, {over} above 100%")
    print(f"congestion map: each square is a tile of {TILE} x {TILE} gcells ({TILE * size / 1000:.2f} um) coloured by its "
          "fullest layer: black 0%, blue 40%, green 60%, yellow 80%, red 100%, white above")

    # Draw rows from the north edge down, black through blue (40%), green (60%) and yellow (80%)
    # to red (100%), white when over
    scale = max(1, width // columns)
    image = []
    for row in reversed(range(rows)):
        pixels = []
        for column in range(columns):
            pixels.extend(colour(ratio[row][column]) * scale)
        image.extend([pixels] * scale)
    write_png(png_path, columns * scale, rows * scale, image)


if __name__ == "__main__":
    main()
