"""Layout picture in 216 colours

Usage: python3 scripts/png_palette.py IN.png OUT.png
"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"png palette: {path} is not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour_type = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or colour_type not in (2, 6):
        raise SystemExit(f"png palette: {path} is not 8-bit RGB or RGBA")
    channels = 4 if colour_type == 6 else 3
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    return width, height, channels, raw.reshape(height, 1 + width * channels)


def unfilter(width, height, channels, raw):
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            # Sub, Average and Paeth depend on the pixel to the left, so go pixel by pixel
            current = line.copy()
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                if kind == 1:
                    predicted = left
                elif kind == 3:
                    predicted = (left + up) >> 1
                else:
                    corner = previous[x - channels] if x >= channels else 0
                    guess = left + up - corner
                    distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                    predicted = (left, up, corner)[distances.index(min(distances))]
                current[x] = (current[x] + predicted) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    source, target = sys.argv[1:3]
    width, height, channels, raw = read_png(source)
    pixels = unfilter(width, height, channels, raw)

    # Round each channel to six levels, the web palette
    levels = numpy.rint(pixels[..., :3] / 51.0).astype(numpy.int32)
    index = (levels[..., 0] * 36 + levels[..., 1] * 6 + levels[..., 2]).astype(numpy.uint8)
    palette = bytes(51 * level for colour in range(216) for level in (colour // 36, colour // 6 % 6, colour % 6))
    rows = b"".join(b"\x00" + index[row].tobytes() for row in range(height))
    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"png palette: {target}, {width} x {height}, 216 colours")


if __name__ == "__main__":
    main()
