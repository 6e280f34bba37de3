#!/usr/bin/env python3
# Placement map of a DEF, coloured by unit

import argparse
import re
import struct
import zlib

import numpy as np

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]


def read_macro_sizes(lef_paths):
    sizes = {}
    name = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        pending = ""
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = pattern.search(pending)
                    if match and ("PLACED" in pending or "FIXED" in pending):
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x) / units, int(y) / units, orient))
                    pending = ""
    return die, components


def unit_of(name, depth):
    parts = name.replace("\\", "").split(".")
    if len(parts) <= 1:
        return "(top glue)"
    return ".".join(parts[:depth])


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF, cells coloured by unit")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the masters' sizes")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, args.width, 3), 16, dtype=np.uint8)

    # Colour each unit
    # Combinational cells lose their unit's name in flat synthesis, so they are grey
    units = sorted({unit_of(name, args.depth) for name, master, *_ in components if master in sizes})
    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    colours["(top glue)"] = (110, 110, 110)
    counts = {unit: 0 for unit in units}
    macros = []
    components.sort(key=lambda component: unit_of(component[0], args.depth) != "(top glue)")
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        if width * tall > 100.0:
            macros.append((x, y, width, tall))
            continue
        unit = unit_of(name, args.depth)
        counts[unit] += 1
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        right = max(column + 1, int((x + width - die[0]) * scale))
        top = min(row, height - 1 - int((y + tall - die[1]) * scale))
        image[max(top, 0):row + 1, column:right] = colours[unit]

    # Outline the macros
    for x, y, width, tall in macros:
        left = int((x - die[0]) * scale)
        right = min(args.width - 1, int((x + width - die[0]) * scale))
        bottom = min(height - 1, height - 1 - int((y - die[1]) * scale))
        top = max(0, height - 1 - int((y + tall - die[1]) * scale))
        image[top:bottom + 1, left:right + 1] = (70, 70, 70)
        image[top:bottom + 1, [left, right]] = (255, 255, 255)
        image[[top, bottom], left:right + 1] = (255, 255, 255)

    write_png(args.png, image)
    print(f"map: wrote {args.png}, {len(components)} components, {len(macros)} macros")
    for unit in units:
        red, green, blue = colours[unit]
        print(f"map: {unit:40s} #{red:02x}{green:02x}{blue:02x} {counts[unit]} cells")


if __name__ == "__main__":
    main()
