#!/usr/bin/env python3
# ============================================================================
# shrink_png.py : scale a layout picture down for the documents
# ============================================================================

import argparse
import struct
import zlib

CHANNELS = {2: 3, 6: 4}


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    if distances[0] <= distances[1] and distances[0] <= distances[2]:
        return left
    return up if distances[1] <= distances[2] else corner


def read_png(path):
    """Rows of bytes of an 8-bit RGB or RGBA picture."""
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, _, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length

    channels = CHANNELS[colour]
    stride = width * channels
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        row = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for x in range(stride):
            left = row[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                row[x] = (row[x] + left) & 255
            elif kind == 2:
                row[x] = (row[x] + up) & 255
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 255
            elif kind == 4:
                row[x] = (row[x] + paeth(left, up, corner)) & 255
        rows.append(row)
        previous = row
    return width, height, channels, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()

    width, height, channels, rows = read_png(args.source)
    factor = args.factor

    # Each pixel is the mean of a square of the source, in 3 bits a colour,
    # which keeps the cell texture as shades and the file small.
    shrunk = []
    for y in range(0, height - factor + 1, factor):
        row = bytearray()
        for x in range(0, width - factor + 1, factor):
            for colour in range(3):
                total = sum(rows[y + j][(x + i) * channels + colour]
                            for j in range(factor) for i in range(factor))
                row.append((total // (factor * factor)) & 0xE0)
        shrunk.append(row)
    write_png(args.target, width // factor, height // factor, shrunk)


if __name__ == "__main__":
    main()
