#!/usr/bin/env python3
"""Layout check of the routed levels"""

import argparse
import glob
import os
import re
import sys

from check_floorplan import (PLATFORM, PLL_PIN_CORRIDOR, PLL_RING, REPO, UTILIZATION, UTILIZATION_TOLERANCE,
                             Report, box_of, overlaps, pin_box, read_def, read_lefs, read_settings, shown, unescape,
                             utilization_of)

# Targets of the plan
SLVT_SHARE = 28.0
CHANNEL_WIDTH = 12.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
PLL_SUPPLIES = ("VDDPLL", "VSS")

# The plan sets no routed figure, so 5 points above the placed 70% are left for the clock tree and hold buffers
ROUTED_UTILIZATION = 75.0

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
LEVELS = ("csi_partition", "fils_csi")
SECTIONS = ("DIEAREA", "ROW", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE", "SHAPE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                      "ESTCAP", "NONDEFAULTRULE", "FIXEDBUMP", "VOLTAGE", "FREQUENCY", "SUBNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def read_tech(path, unit):
    """Routing layer widths and fixed vias of the technology LEF, in DEF units"""
    widths = {}
    vias = {}
    kind = None
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and kind not in ("VIA", "VIARULE"):
                kind, name = "LAYER", words[1]
            elif words[0] == "VIA":
                kind, name = "VIA", words[1]
                vias[name] = []
            elif words[0] in ("VIARULE", "MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = None
            elif kind == "LAYER" and words[0] == "WIDTH" and name not in widths:
                widths[name] = round(float(words[1]) * unit)
            elif kind == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif kind == "VIA" and words[0] == "RECT":
                box = tuple(round(float(word) * unit) for word in words[1:5])
                vias[name].append((layer, box))
    return widths, vias


def def_via(statement):
    """Shapes of one via of a DEF VIAS section, from its rectangles or its via rule"""
    words = statement.replace("(", " ").replace(")", " ").split()
    name = words[1]
    shapes = []
    if "VIARULE" in words:
        def values(key, count):
            if key not in words:
                return [0] * count
            index = words.index(key)
            return [int(word) for word in words[index + 1:index + 1 + count]]
        cut_x, cut_y = values("CUTSIZE", 2)
        space_x, space_y = values("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = values("ENCLOSURE", 4)
        rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
        origin_x, origin_y = values("ORIGIN", 2)
        offset = values("OFFSET", 4)
        index = words.index("LAYERS")
        bottom, cut, top = words[index + 1:index + 4]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, (x, y), (dx, dy) in ((bottom, offset[0:2], (bottom_x, bottom_y)), (cut, (0, 0), (0, 0)),
                                        (top, offset[2:4], (top_x, top_y))):
            x += origin_x
            y += origin_y
            shapes.append((layer, (x - width // 2 - dx, y - height // 2 - dy,
                                   x + width // 2 + dx, y + height // 2 + dy)))
    else:
        for match in re.finditer(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 statement):
            shapes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
    return name, shapes


def statements_of(path):
    """Section name and text of every statement inside a DEF section, and the headers outside them"""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("VIAS", "SPECIALNETS", "NETS", "COMPONENTS", "PINS", "BLOCKAGES", "REGIONS",
                                "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES",
                                "SCANCHAINS", "PINPROPERTIES", "SLOTS"):
                    section = words[0]
                yield ("HEADER", line)
                continue
            stripped = line.strip()
            if stripped.startswith("END ") and stripped.split()[1] == section and not buffer:
                yield ("END", section)
                section = None
                continue
            buffer.append(line)
            if stripped.endswith(";"):
                yield (section, "".join(buffer))
                buffer = []


def is_number(word):
    return re.fullmatch(r"-?\d+", word) is not None


def route_shapes(statement, special, widths, vias, layers):
    """Wire and via rectangles of one net statement: (layer, box, kind)"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    unknown = set()
    layer = None
    width = 0
    last = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]

        # Start a path on a layer, with its width in special wiring
        if token in WIRING and index + 1 < count and tokens[index + 1] in layers:
            layer = tokens[index + 1]
            index += 2
            last = None
            if special and index < count and is_number(tokens[index]):
                width = int(tokens[index])
                index += 1
            else:
                width = widths.get(layer, 0)
            continue
        if token == "SHIELD" and index + 2 < count and tokens[index + 2] in layers:
            tokens[index + 1] = "NEW"
            index += 1
            continue
        if token == "PROPERTY":
            index += 3
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            index = end + 1
            if layer is None or len(values) < 2 or not all(is_number(v) or v == "*" for v in values):
                continue
            x = last[0] if values[0] == "*" and last else int(values[0]) if values[0] != "*" else 0
            y = last[1] if values[1] == "*" and last else int(values[1]) if values[1] != "*" else 0
            extension = int(values[2]) if len(values) > 2 and is_number(values[2]) else (0 if special else width // 2)
            if last is not None and (x, y) != last[:2]:
                half = width // 2
                low, high = sorted((last, (x, y, extension)))
                if low[1] == high[1]:
                    box = (low[0] - low[2], low[1] - half, high[0] + high[2], high[1] + half)
                elif low[0] == high[0]:
                    low, high = sorted((last, (x, y, extension)), key=lambda point: point[1])
                    box = (low[0] - half, low[1] - low[2], high[0] + half, high[1] + high[2])
                else:
                    box = (min(low[0], high[0]) - half, min(low[1], high[1]) - half,
                           max(low[0], high[0]) + half, max(low[1], high[1]) + half)
                shapes.append((layer, box, "wire"))
            last = (x, y, extension)
            continue
        if token == "RECT" and index + 1 < count:
            if tokens[index + 1] == "(" and last is not None and layer is not None:
                dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
                shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), "wire"))
                index += 7
                continue
            if tokens[index + 1] in layers:
                numbers = [int(v) for v in tokens[index + 2:index + 10] if is_number(v)][:4]
                x1, y1, x2, y2 = numbers
                shapes.append((tokens[index + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "wire"))
                index += 8
                continue
        if token == "POLYGON" and index + 1 < count and tokens[index + 1] in layers:
            end = index + 2
            points = []
            while end < count and tokens[end] == "(":
                points.append((tokens[end + 1], tokens[end + 2]))
                end += 4
            xs = [int(x) for x, _ in points if is_number(x)]
            ys = [int(y) for _, y in points if is_number(y)]
            shapes.append((tokens[index + 1], (min(xs), min(ys), max(xs), max(ys)), "wire"))
            index = end
            continue
        if token == "VIRTUAL" and index + 4 < count:
            x, y = tokens[index + 2:index + 4]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y), 0)
            index += 5
            continue
        if token in SKIPPED_WITH_VALUE:
            index += 2
            continue
        if token in ("+", "TAPER", "-", ";") or token in ORIENTATIONS:
            index += 1
            continue

        # A via at the last point moves the path to its other metal layer
        if layer is not None and last is not None:
            if token in vias:
                metals = []
                for via_layer, box in vias[token]:
                    shapes.append((via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]),
                                   "via"))
                    if via_layer in widths and via_layer not in metals:
                        metals.append(via_layer)
                other = [metal for metal in metals if metal != layer]
                if other and layer in metals:
                    layer = other[0]
                    width = widths.get(layer, width) if not special else width
            elif not is_number(token):
                unknown.add(token)
        index += 1
    return shapes, unknown


def connections(statement):
    head = statement.split("+")[0]
    return [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def point_box(statement):
    """Box of the coordinates of a net's wiring, to skip nets far from a region"""
    xs = []
    ys = []
    for x, y in re.findall(r"(?<!RECT )\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
        if x != "*":
            xs.append(int(x))
        if y != "*":
            ys.append(int(y))
    if not xs or not ys:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def scan_wiring(path, widths, tech_vias, layers, region=None):
    """Sections, special net shapes and connections, and the net wiring inside a region, in one pass

    Without a region only the sections, counts and connections are read. The region grows to take in every
    VDDPLL shape before the first net is read.
    """
    result = {"sections": set(), "vias": dict(tech_vias), "special": {}, "special_use": {}, "special_terms": {},
              "nets": 0, "routed": 0, "near": [], "terms": {}, "unknown": set()}
    grown = region is None
    for section, text in statements_of(path):
        if section == "HEADER":
            words = text.split()
            result["sections"].add(words[0])
            continue
        if section == "END":
            continue
        if section == "VIAS":
            name, shapes = def_via(text)
            result["vias"][name] = shapes
        elif section == "SPECIALNETS":
            name = unescape(text.split()[1])
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            result["special_use"][name] = use.group(1) if use else "SIGNAL"
            result["special_terms"][name] = connections(text)
            if region is None:
                continue
            shapes, unknown = route_shapes(text, True, widths, result["vias"], layers)
            result["special"][name] = shapes
            result["unknown"] |= unknown
        elif section == "NETS":
            if not grown:
                for _, shape, _ in result["special"].get("VDDPLL", []):
                    region = (min(region[0], shape[0]), min(region[1], shape[1]),
                              max(region[2], shape[2]), max(region[3], shape[3]))
                grown = True
            name = unescape(text.split()[1])
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            terms = connections(text)
            if len(terms) > 1:
                result["nets"] += 1
            wired = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", text) is not None
            if wired:
                result["routed"] += 1
            if region is None or not wired:
                continue
            box = point_box(text)
            if box is None or not touches(grow(box, 2000), region):
                continue
            shapes, unknown = route_shapes(text, False, widths, result["vias"], layers)
            result["unknown"] |= unknown
            result["terms"][name] = terms
            result["near"].extend((name, layer, shape, kind) for layer, shape, kind in shapes
                                  if touches(shape, region))
    return result


def read_netlist_masters(path):
    """Instance count of every master in a flat Verilog netlist"""
    counts = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def is_physical(master):
    return master.startswith(PHYSICAL_ONLY)


def check_threshold(report, design, macros):
    flavours = {"L": 0, "R": 0, "SL": 0}
    for component in design["components"].values():
        master = component["master"]
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if macros[master]["class"] != "CORE" or is_physical(master) or not match:
            continue
        flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 100.0
    report.check(cells > 0 and share <= SLVT_SHARE, "SLVT share",
                 f"{flavours['SL']} of {cells} cells ({share:.1f}%), LVT {flavours['L']}, RVT {flavours['R']}, "
                 f"at most {SLVT_SHARE:g}%")


def check_utilization(report, design, macros, settings, netlist):
    target = float(settings.get("CORE_UTILIZATION", 0))
    report.check(target == UTILIZATION, "utilization setting", f"CORE_UTILIZATION {target:g}, planned {UTILIZATION:g}")

    # Take the core as the outline sets it
    core = core_of(design, settings)
    if core is None:
        report.check(False, "outline utilization", "no CORE_MARGIN in the flow settings")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Count the synthesized cells at the size of their scan twin, as the outline does
    if not os.path.exists(netlist):
        report.check(False, "outline utilization", f"{shown(netlist)} is missing")
    else:
        counts = read_netlist_masters(netlist)
        unknown = sorted(master for master in counts if master not in macros)
        cell_area = 0.0
        macro_area = 0.0
        for master, count in counts.items():
            if master not in macros:
                continue
            width, height = macros[master]["size"]
            if macros[master]["class"] == "BLOCK":
                macro_area += count * width * height
                continue
            twin = re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", master)
            width, height = macros.get(twin, macros[master])["size"]
            cell_area += count * width * height
        utilization = 100.0 * (cell_area + macro_area) / core_area
        report.check(not unknown and cell_area > 0 and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     "outline utilization",
                     (f"cells {cell_area:.1f} um2 at scan size and macros {macro_area:.1f} um2 fill "
                      f"{utilization:.1f}% of the {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, "
                      f"planned {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}%") if not unknown
                     else "no LEF for " + ", ".join(unknown[:5]))

    utilization, _ = utilization_of(design, macros)
    report.check(utilization <= ROUTED_UTILIZATION, "routed utilization",
                 f"{utilization:.1f}% with taps, clock tree and repair buffers, at most {ROUTED_UTILIZATION:g}%")


def cell_index(design, macros, unit, size=20.0):
    grid = {}
    for name, component in design["components"].items():
        master = component["master"]
        if macros[master]["class"] == "BLOCK" or is_physical(master) or component["status"] == "UNPLACED":
            continue
        box = box_of(component, macros, unit)
        grid.setdefault((int(box[0] // size), int(box[1] // size)), []).append(box)
    return grid, size


def holds_cells(index, box):
    grid, size = index
    for i in range(int(box[0] // size) - 1, int(box[2] // size) + 1):
        for j in range(int(box[1] // size) - 1, int(box[3] // size) + 1):
            if any(overlaps(cell, box) for cell in grid.get((i, j), ())):
                return True
    return False


def channels(blocks, core):
    """Channels from each macro side to the nearest macro or the core edge, as (box, width, between)

    A stretch of a side that is shorter than its gap is wide is the end of a wider space, and its width is
    taken along the side.
    """
    found = {}
    for name, box in blocks.items():
        for side in ("west", "east", "south", "north"):
            vertical = side in ("west", "east")
            low, high = (box[1], box[3]) if vertical else (box[0], box[2])
            sign = -1 if side in ("west", "south") else 1
            face = {"west": box[0], "east": box[2], "south": box[1], "north": box[3]}[side]

            # Order the macros beyond this side by distance
            ahead = []
            for other, far in blocks.items():
                if other == name:
                    continue
                span = (far[1], far[3]) if vertical else (far[0], far[2])
                near = {"west": far[2], "east": far[0], "south": far[3], "north": far[1]}[side]
                distance = sign * (near - face)
                if distance >= -1e-3 and min(high, span[1]) - max(low, span[0]) > 1e-3:
                    ahead.append((distance, other, span))
            edge = {"west": core[0], "east": core[2], "south": core[1], "north": core[3]}[side]
            ahead.sort()
            ahead.append((sign * (edge - face), "core edge", (low, high)))

            # Give each stretch of the side to the first macro or edge that faces it
            open_spans = [(low, high)]
            for distance, other, span in ahead:
                remaining = []
                for start, end in open_spans:
                    cut_start, cut_end = max(start, span[0]), min(end, span[1])
                    if cut_end - cut_start <= 1e-3:
                        remaining.append((start, end))
                        continue
                    if distance > 1e-3:
                        near = face + sign * distance
                        across = (min(face, near), max(face, near))
                        channel = ((across[0], cut_start, across[1], cut_end) if vertical
                                   else (cut_start, across[0], cut_end, across[1]))
                        key = tuple(round(value, 3) for value in channel)
                        width = min(distance, cut_end - cut_start)
                        found.setdefault(key, (channel, width, tuple(sorted((name, other)))))
                    if start < cut_start:
                        remaining.append((start, cut_start))
                    if cut_end < end:
                        remaining.append((cut_end, end))
                open_spans = remaining
                if not open_spans:
                    break
    return list(found.values())


def core_of(design, settings):
    """Core box in microns, the die less the flow's margin"""
    unit = design["unit"]
    die = tuple(value / unit for value in design["die"])
    margin = float(settings.get("CORE_MARGIN", -1))
    if margin < 0:
        return None
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_channels(report, design, macros, settings):
    unit = design["unit"]
    core = core_of(design, settings)
    if core is None:
        report.check(False, "channel widths", "no CORE_MARGIN in the flow settings")
        return
    blocks = {name: box_of(c, macros, unit) for name, c in design["components"].items()
              if macros[c["master"]]["class"] == "BLOCK"}
    index = cell_index(design, macros, unit)
    found = channels(blocks, core)
    empty = [(width, between, box) for box, width, between in found if not holds_cells(index, box)]
    wide = sorted((item for item in empty if item[0] > CHANNEL_WIDTH), reverse=True)
    widest = max((width for width, _, _ in empty), default=0.0)
    report.check(not wide, "channel widths",
                 f"{len(found)} channels beside {len(blocks)} macros, {len(empty)} without cells, the widest of "
                 f"those {widest:.2f} um, at most {CHANNEL_WIDTH:g}" if not wide
                 else f"{len(wide)} channels without cells wider than {CHANNEL_WIDTH:g} um, such as "
                 + "; ".join(f"{width:.2f} um between {a} and {b} at ({box[0]:.1f}, {box[1]:.1f})"
                             for width, (a, b), box in wide[:3]))


def pll_corridor(component, macros, unit, ring):
    """Corridor on M5 above the PLL's signal pins, down to the pins themselves"""
    pins = [pin_box(component, pin["box"], macros, unit) for pin in macros[component["master"]]["pins"].values()
            if pin["use"] not in ("POWER", "GROUND") and pin["box"]]
    return (min(p[0] for p in pins) - PLL_PIN_CORRIDOR, min(p[1] for p in pins),
            max(p[2] for p in pins) + PLL_PIN_CORRIDOR, ring[3])


def check_pll(report, design, macros, wiring):
    unit = design["unit"]
    component = design["components"].get("u_pll")
    if component is None:
        report.check(False, "PLL ring cells", "no instance u_pll")
        return
    box = box_of(component, macros, unit)
    ring = grow(box, PLL_RING)
    intruders = [other for other, c in design["components"].items()
                 if other != "u_pll" and overlaps(box_of(c, macros, unit), ring)]
    report.check(not intruders, "PLL ring cells",
                 f"no cell within {PLL_RING:g} um of the PLL" if not intruders
                 else f"{len(intruders)} cells in the ring, such as {intruders[0]}")

    # Allow the PLL's own signal nets on M5 in the corridor above its pins
    corridor = pll_corridor(component, macros, unit, ring)
    pll_nets = {net for net, terms in wiring["terms"].items()
                if any(inst == "u_pll" and macros["core_pll"]["pins"].get(pin, {}).get("use") not in ("POWER", "GROUND")
                       for inst, pin in terms)}
    region = tuple(round(value * unit) for value in ring)
    lane = tuple(round(value * unit) for value in corridor)
    found = []
    for net, layer, shape, kind in wiring["near"]:
        if layer not in KEEPOUT_LAYERS or not overlaps(shape, region):
            continue
        clipped = (max(shape[0], region[0]), max(shape[1], region[1]),
                   min(shape[2], region[2]), min(shape[3], region[3]))
        if net in pll_nets and layer == "M5" and all(
                lane[i] <= clipped[i] for i in (0, 1)) and all(clipped[i] <= lane[i] for i in (2, 3)):
            continue
        depth = min(clipped[2] - clipped[0], clipped[3] - clipped[1]) / unit
        found.append(f"{net} {kind} on {layer} at ({shape[0] / unit:.2f}, {shape[1] / unit:.2f}), "
                     f"{depth:.3f} um inside")
    for net, shapes in wiring["special"].items():
        if net in PLL_SUPPLIES:
            continue
        for layer, shape, kind in shapes:
            if layer in KEEPOUT_LAYERS and overlaps(shape, region):
                found.append(f"{net} {kind} on {layer} at ({shape[0] / unit:.2f}, {shape[1] / unit:.2f})")
    nets = {entry.split()[0] for entry in found}
    report.check(not found, "PLL ring wiring",
                 f"no wire or via on M1 to M7 over the PLL and its ring but {' and '.join(PLL_SUPPLIES)}, "
                 f"{len(pll_nets)} PLL signal nets through the M5 corridor" if not found
                 else f"{len(found)} shapes of {len(nets)} nets, such as " + "; ".join(found[:3]))


def check_supplies(report, design, macros, wiring, pll_ports):
    unit = design["unit"]
    special = wiring["special"]
    terms = wiring["special_terms"]
    component = design["components"].get("u_pll")
    if "VDDPLL" not in special or component is None:
        report.check(False, "VDDPLL net", "no special net VDDPLL" if component else "no instance u_pll")
        return

    # Resolve each supply net's pins, with * standing for every instance that has the pin
    def pins_of(net):
        found = set()
        for inst, pin in terms.get(net, []):
            if inst == "*":
                found |= {(name, pin) for name, c in design["components"].items()
                          if pin in macros[c["master"]]["pins"]}
            else:
                found.add((inst, pin))
        return found

    vddpll = pins_of("VDDPLL")
    strangers = sorted(f"{inst}/{pin}" for inst, pin in vddpll if inst != "PIN" and (inst, pin) != ("u_pll", "VDDPLL"))
    report.check(wiring["special_use"]["VDDPLL"] == "POWER" and ("u_pll", "VDDPLL") in vddpll and not strangers,
                 "VDDPLL net", "a power net of u_pll/VDDPLL and its own pins alone" if not strangers
                 and ("u_pll", "VDDPLL") in vddpll
                 else (f"also on {', '.join(strangers[:3])}" if strangers else "u_pll/VDDPLL is not on it"))
    on_vdd = sorted(pin for inst, pin in pins_of("VDD") if inst == "u_pll")
    vss = pins_of("VSS")
    shared = ("u_pll", "VSS") in vss and any(inst not in ("u_pll", "PIN") for inst, _ in vss)
    report.check(not on_vdd and shared, "PLL supply pins",
                 "VSS shared with the core, no PLL pin on VDD" if not on_vdd and shared
                 else (f"u_pll/{on_vdd[0]} on VDD" if on_vdd else "u_pll/VSS not on the shared VSS"))

    # Find VDDPLL shapes that touch another net's shapes or the PLL's other pins
    ports = placed_ports(component, pll_ports, macros, unit)
    own = [(layer, shape) for layer, shape, _ in special["VDDPLL"]]
    own += ports.get("VDDPLL", [])
    others = [(net, layer, shape) for net, shapes in special.items() if net != "VDDPLL"
              for layer, shape, _ in shapes]
    others += [(net, layer, shape) for net, layer, shape, _ in wiring["near"]]
    others += [(f"u_pll/{pin}", layer, shape) for pin, rects in ports.items() if pin != "VDDPLL"
               for layer, shape in rects]
    bounds = None
    for _, shape in own:
        bounds = shape if bounds is None else (min(bounds[0], shape[0]), min(bounds[1], shape[1]),
                                               max(bounds[2], shape[2]), max(bounds[3], shape[3]))
    shorts = []
    if bounds is not None:
        by_layer = {}
        for layer, shape in own:
            by_layer.setdefault(layer, []).append(shape)
        for net, layer, shape in others:
            if layer in by_layer and touches(shape, bounds):
                if any(touches(shape, mine) for mine in by_layer[layer]):
                    shorts.append(f"{net} on {layer} at ({shape[0] / unit:.2f}, {shape[1] / unit:.2f})")
    report.check(bool(own) and not shorts, "VDDPLL separation",
                 f"{len(own)} VDDPLL shapes touch no other net" if own and not shorts
                 else ("VDDPLL has no shapes" if not own
                       else f"{len(shorts)} shapes touch VDDPLL, such as " + "; ".join(shorts[:3])))

    # Keep VDD off the PLL and its ring on every layer
    box = box_of(component, macros, unit)
    region = tuple(round(value * unit) for value in grow(box, PLL_RING))
    reaching = [(layer, shape) for layer, shape, _ in special.get("VDD", []) if overlaps(shape, region)]
    report.check(not reaching, "VDD off the PLL",
                 "no VDD shape over the PLL or its ring" if not reaching
                 else f"{len(reaching)} VDD shapes over the PLL or its ring, such as {reaching[0][0]} at "
                      f"({reaching[0][1][0] / unit:.2f}, {reaching[0][1][1] / unit:.2f})")


def read_ports(paths, master):
    """Every rectangle of every pin of one macro, by pin, as (layer, box) in microns"""
    ports = {}
    inside_macro = False
    pin = None
    layer = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside_macro = words[1] == master
                elif not inside_macro:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    ports[pin] = []
                elif words[0] == "OBS":
                    pin = None
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    ports[pin].append((layer, tuple(float(word) for word in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return ports


def placed_ports(component, ports, macros, unit):
    """Pin rectangles of an instance, in DEF units"""
    placed = {}
    for pin, rects in ports.items():
        placed[pin] = [(layer, tuple(round(value * unit) for value in pin_box(component, rect, macros, unit)))
                       for layer, rect in rects]
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(REPO, "build"), help="build folder of the flow")
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to check, default both")
    parser.add_argument("--stage", default="final", help="stage folder of the DEF in the build, default final")
    parser.add_argument("--def", dest="def_file", help="routed DEF in place of the build's, with one --level")
    parser.add_argument("--config", help="flow settings in place of flow/LEVEL/config.mk, with one --level")
    parser.add_argument("--netlist", help="synthesized netlist in place of the build's, with one --level")
    parser.add_argument("--partition-lef", help="partition abstract in place of the build's")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)
    if (args.def_file or args.config or args.netlist) and len(levels) != 1:
        parser.error("--def, --config and --netlist need exactly one --level")

    report = Report()
    techs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7_tech_*.lef")))
    cells = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs = cells + sorted(glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")))
    lefs += sorted(glob.glob(os.path.join(REPO, "views", "*.lef")))
    partition_lef = args.partition_lef or os.path.join(args.build, "csi_partition", "views", "csi_partition.lef")
    if os.path.exists(partition_lef):
        lefs.append(partition_lef)
    if not techs or not cells:
        report.check(False, "views", f"no technology or cell LEF in {PLATFORM}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    macros = read_lefs(lefs)
    pll_ports = read_ports(lefs, "core_pll")

    for level in levels:
        def_file = args.def_file or os.path.join(args.build, level, args.stage, f"{level}.def")
        config = args.config or os.path.join(REPO, "flow", level, "config.mk")
        netlist = args.netlist or os.path.join(args.build, level, "synth", f"{level}.v")
        print(f"{level}: {shown(def_file)} with {shown(config)}", flush=True)
        if not os.path.exists(config):
            report.check(False, "flow settings", f"{shown(config)} is missing")
            continue
        settings = read_settings(config)
        if not os.path.exists(def_file):
            report.check(False, "routed DEF", f"{shown(def_file)} is missing")
            continue

        # Read the placement, then the wiring near the PLL in a second pass
        try:
            design = read_def(def_file)
        except (AttributeError, ValueError) as error:
            report.check(False, "routed DEF", f"cannot read {shown(def_file)}: {error}")
            continue
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if unknown:
            report.check(False, "views", "no LEF for " + ", ".join(unknown))
            continue
        widths, tech_vias = read_tech(techs[0], design["unit"])
        region = None
        if level == "fils_csi" and "u_pll" in design["components"]:
            ring = grow(box_of(design["components"]["u_pll"], macros, design["unit"]), PLL_RING)
            region = tuple(round(value * design["unit"]) for value in ring)
        print(f"{level}: {len(design['components'])} components, reading the wiring", flush=True)
        try:
            wiring = scan_wiring(def_file, widths, tech_vias, set(widths) | {f"V{index}" for index in range(10)},
                                 region)
        except (IndexError, ValueError) as error:
            report.check(False, "routed DEF", f"cannot read the wiring of {shown(def_file)}: {error}")
            continue

        missing = [name for name in SECTIONS if name not in wiring["sections"]]
        report.check(not missing, "DEF sections", "all present" if not missing else "missing " + ", ".join(missing))
        if missing:
            continue
        report.check(wiring["routed"] > 0 and not wiring["unknown"], "routing",
                     f"{wiring['routed']} of {wiring['nets']} signal nets wired" if not wiring["unknown"]
                     else "no definition for " + ", ".join(sorted(wiring["unknown"])[:5]))

        check_threshold(report, design, macros)
        if level == "csi_partition":
            check_utilization(report, design, macros, settings, netlist)
        check_channels(report, design, macros, settings)
        if level == "fils_csi":
            check_pll(report, design, macros, wiring)
            check_supplies(report, design, macros, wiring, pll_ports)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
