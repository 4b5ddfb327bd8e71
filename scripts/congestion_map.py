#!/usr/bin/env python3
"""Draw the overflowed gcell edges of a global route over the floorplan, coloured by layer."""
import argparse
import collections
import re
import struct
import zlib

LAYER_COLOURS = {
    "M2": (30, 90, 220), "M3": (0, 170, 200), "M4": (20, 160, 40),
    "M5": (200, 160, 0), "M6": (220, 30, 30), "M7": (160, 40, 180), "?": (0, 0, 0),
}
MACRO_FILL = (190, 190, 190)
BLOCKAGE_FILL = (235, 225, 200)
STRAP_FILL = (244, 244, 244)

ENTRY = re.compile(r"violation type: (\S+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram\S*) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        macros.append((master, int(x) / units, int(y) / units, orient))
    blockages = [[int(v) / units for v in box] for box in
                 re.findall(r"- PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    return die, macros, blockages


def macro_size(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_segments(path):
    segments = collections.defaultdict(list)
    net = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 6 and fields[2] == fields[5]:
            x0, y0, _, x1, y1, _ = fields
            segments[net].append((int(x0) / 1000, int(y0) / 1000, fields[2], int(x1) / 1000, int(y1) / 1000))
    return segments


def edge_layer(direction, nets, centre, segments):
    # The report gives no layer, so the layer is the one on which most of the edge's nets cross it.
    cx, cy = centre
    votes = collections.Counter()
    for net in nets:
        for x0, y0, layer, x1, y1 in segments.get(net, []):
            if direction == "Horizontal" and y0 == y1 and abs(y0 - cy) < 0.4 and min(x0, x1) <= cx <= max(x0, x1):
                votes[layer] += 1
            if direction == "Vertical" and x0 == x1 and abs(x0 - cx) < 0.4 and min(y0, y1) <= cy <= max(y0, y1):
                votes[layer] += 1
    return votes.most_common(1)[0][0] if votes else "?"


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--straps", default="3.0 6.0 1.6", help="first strap's left edge, pitch and width in um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, macros, blockages = read_def(args.def_path)
    sizes = macro_size(args.lef)
    width, height = int(die[2] * args.scale) + 1, int(die[3] * args.scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        for py in range(max(0, int((die[3] - y1) * args.scale)), min(height, int((die[3] - y0) * args.scale) + 1)):
            for px in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    # FLOORPLAN
    first, pitch, strap = (float(v) for v in args.straps.split())
    x = first
    while x < die[2]:
        fill(x, die[1], x + strap, die[3], STRAP_FILL)
        x += pitch
    for box in blockages:
        fill(*box, BLOCKAGE_FILL)
    for master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, MACRO_FILL)

    # OVERFLOW
    segments = read_segments(args.segments)
    counts = collections.Counter()
    for direction, sources, _, _, over, x0, y0, x1, y1 in ENTRY.findall(open(args.report).read()):
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        layer = edge_layer(direction, nets, centre, segments)
        counts[layer] += int(over)
        fill(centre[0] - 0.6, centre[1] - 0.6, centre[0] + 0.6, centre[1] + 0.6, LAYER_COLOURS[layer])
    write_png(args.output, pixels, width, height)
    print("overflow by layer: " + (", ".join(f"{layer} {counts[layer]}" for layer in sorted(counts)) or "none"))


if __name__ == "__main__":
    main()
