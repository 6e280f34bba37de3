#!/usr/bin/env python3
"""Floorplan and scan check of the placed levels"""

import argparse
import glob
import os
import re
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets of the plan
UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION = 70.0
PIN_CLUSTER_SHARE = 0.6
PLL_RING = 8.0
PLL_PIN_CORRIDOR = 1.5
LEGAL_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
STATION_PLACES = {"u_station1": "west", "u_station2": "centre", "u_station3": "east"}
STATION_DISTANCE = 20.0
LINK_DISTANCE = 36.0
LINK_PINS = r"(chan|ctrl|power|coef|beam)_"
PARTITION_PLACES = {
    "u_partition0": ("R0", "north-west"),
    "u_partition1": ("MY", "north-east"),
    "u_partition2": ("MX", "south-west"),
    "u_partition3": ("R180", "south-east"),
}
TOP_EDGES = [
    (("chest_*", "clk_out_north"), "north"),
    (("csi_*", "sample_out_*", "clk_out_east"), "east"),
    (("sample_in_*", "fe_clk", "fe_rst_n"), "west"),
]
LEVELS = {
    "csi_partition": {
        "max_layer": "M6",
        "chains": {"core_clk": list(range(0, 8))},
        "sources": {"core_clk": "core_clk"},
    },
    "fils_csi": {
        "max_layer": "M7",
        "chains": {"core_clk": list(range(32, 38)), "fe_clk": [38], "ref_clk": [39]},
        "sources": {"u_pll/clk_out": "core_clk", "fe_clk": "fe_clk", "ref_clk": "ref_clk"},
    },
}
ASYNC_SOURCES = {"u_pll/lock"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lefs(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT":
                    box = tuple(float(word) for word in words[1:5])
                    old = macros[name]["pins"][pin]["box"]
                    if old:
                        box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                    macros[name]["pins"][pin]["box"] = box
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "unit": 1000}
    design["unit"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + columns * step_x, y + max(rows, 1) * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        layer = re.search(r"-\s+LAYER\s+(\S+)", statement)
        kind = layer.group(1) if layer else ("PLACEMENT" if "PLACEMENT" in statement else None)
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["blockages"].append((kind, tuple(int(value) for value in rect.groups())))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in statements(section.group(1) if section else ""):
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        rest = rest.split("+")[0]
        design["nets"][unescape(name)] = [
            (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        ]
    return design


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL)", master) is not None


def box_of(component, macros, unit):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / unit, component["y"] / unit
    return (x, y, x + width, y + height)


def inside(box, outer, slack=1e-3):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Netlist:
    """Connectivity of a DEF, with drivers from the LEF pin directions"""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("port", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = ("pin", (inst, pin))
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.macros.get(self.master(inst), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def inputs(self, inst):
        pins = self.macros.get(self.master(inst), {"pins": {}})["pins"]
        return [name for name, pin in pins.items() if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def clock_domain(self, inst, sources):
        found = set()
        todo = [self.pin_net.get((inst, "CLK"))]
        seen = set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            kind, where = driver
            name = where if kind == "port" else f"{where[0]}/{where[1]}"
            if name in sources:
                found.add(sources[name])
                continue
            if kind == "port":
                continue
            source = where[0]
            master = self.master(source)
            if self.macros.get(master, {}).get("class") == "BLOCK" or is_register(master):
                continue
            for pin in self.inputs(source):
                if master.startswith("ICG") and pin != "CLK":
                    continue
                todo.append(self.pin_net.get((source, pin)))
        return found

    def through_buffers(self, net, pin=None, insts=()):
        """Nets reached from a net through buffers and inverters, and the instances whose pin they drive"""
        reached = set()
        loads = []
        todo = [net]
        while todo:
            net = todo.pop()
            if net is None or net in reached:
                continue
            reached.add(net)
            for inst, name in self.design["nets"].get(net, []):
                if inst == "PIN":
                    continue
                if name == pin and inst in insts:
                    loads.append(inst)
                elif re.match(r"(BUF|INV|HB)", self.master(inst)) and self.direction(inst, name) == "INPUT":
                    todo.extend(self.pin_net.get((inst, out)) for out in ("Y",))
        return reached, loads

    def first_stage(self, inst, domain, domains):
        net = self.pin_net.get((inst, "D"))
        for _ in range(4):
            driver = self.driver.get(net)
            if driver is None:
                return False
            kind, where = driver
            if kind == "port":
                return where in ASYNC_SOURCES
            if f"{where[0]}/{where[1]}" in ASYNC_SOURCES:
                return True
            source = where[0]
            master = self.master(source)
            if is_register(master):
                return source in domains and domains[source] != domain
            if not re.match(r"(BUF|INV|HB)", master):
                return False
            net = self.pin_net.get((source, self.inputs(source)[0]))
        return False


def utilization_of(design, macros):
    unit = design["unit"]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / unit, min(r[1] for r in rows) / unit,
            max(r[2] for r in rows) / unit, max(r[3] for r in rows) / unit)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if not master.startswith(("FILLER", "DECAP")):
            width, height = macros[master]["size"]
            cell_area += width * height
    return 100.0 * cell_area / core_area, core


def check_utilization(report, floorplan, placed, macros, settings):
    target = float(settings.get("CORE_UTILIZATION", UTILIZATION))
    report.check(target == UTILIZATION, "utilization setting", f"CORE_UTILIZATION {target:g}, planned {UTILIZATION:g}")
    utilization, core = utilization_of(floorplan, macros)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan utilization",
                 f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core, "
                 f"planned {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}%")
    utilization, _ = utilization_of(placed, macros)
    report.check(utilization <= PLACED_UTILIZATION, "placed utilization",
                 f"{utilization:.1f}% after repair, at most {PLACED_UTILIZATION:g}%")


def check_macros(report, design, macros, level):
    unit = design["unit"]
    die = tuple(value / unit for value in design["die"])
    blocks = {name: c for name, c in design["components"].items() if macros[c["master"]]["class"] == "BLOCK"}
    illegal = [f"{name} {c['orient']}" for name, c in blocks.items() if c["orient"] not in LEGAL_ORIENTATIONS]
    report.check(not illegal, "macro orientation",
                 f"{len(blocks)} macros in R0, MY, MX or R180" if not illegal else "illegal: " + ", ".join(illegal))
    unfixed = [name for name, c in blocks.items() if c["status"] not in ("FIXED", "COVER")]
    outside = [name for name, c in blocks.items() if not inside(box_of(c, macros, unit), die)]
    report.check(not unfixed and not outside, "macro placement",
                 "all fixed inside the die" if not unfixed and not outside
                 else f"unfixed {unfixed}, outside {outside}")
    if level != "fils_csi":
        return
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for name, (orientation, quadrant) in PARTITION_PLACES.items():
        component = blocks.get(name)
        if component is None:
            report.check(False, f"{name} place", "missing")
            continue
        box = box_of(component, macros, unit)
        north = box[1] >= centre[1]
        west = box[2] <= centre[0]
        where = ("north" if north else "south") + "-" + ("west" if west else "east")
        actual = LEGAL_ORIENTATIONS.get(component["orient"], component["orient"])
        report.check(actual == orientation and where == quadrant, f"{name} place",
                     f"{actual} in the {where} quadrant, planned {orientation} {quadrant}")


def pll_box(design, macros):
    unit = design["unit"]
    for name, component in design["components"].items():
        if component["master"] == "core_pll":
            return name, component, box_of(component, macros, unit)
    return None, None, None


def check_pll(report, design, macros):
    unit = design["unit"]
    name, component, box = pll_box(design, macros)
    if component is None:
        report.check(False, "PLL", "no core_pll instance")
        return
    die = tuple(value / unit for value in design["die"])
    orientation = LEGAL_ORIENTATIONS.get(component["orient"], component["orient"])
    near_south = box[1] - die[1] <= PLL_RING + 12.0
    report.check(orientation == "R0" and near_south, "PLL place",
                 f"{name} {orientation}, {box[1] - die[1]:.2f} um above the south edge, pins north")
    ring = (box[0] - PLL_RING, box[1] - PLL_RING, box[2] + PLL_RING, box[3] + PLL_RING)
    intruders = [other for other, c in design["components"].items()
                 if other != name and overlaps(box_of(c, macros, unit), ring)]
    report.check(not intruders, "PLL ring cells",
                 f"no cell within {PLL_RING:g} um of the PLL" if not intruders
                 else f"{len(intruders)} cells in the ring, such as {intruders[0]}")
    placement = [rect for kind, rect in design["blockages"] if kind == "PLACEMENT"]
    covered = any(inside(ring, tuple(v / unit for v in rect)) for rect in placement)
    report.check(covered, "PLL ring placement blockage", "present" if covered else "missing")

    # Every layer up to M7 must be blocked over the PLL and its ring, but M5 above the pins
    pins = [pin["box"] for pin in macros["core_pll"]["pins"].values() if pin["use"] not in ("POWER", "GROUND") and pin["box"]]
    corridor = (box[0] + min(p[0] for p in pins) - PLL_PIN_CORRIDOR, box[1] + min(p[1] for p in pins),
                box[0] + max(p[2] for p in pins) + PLL_PIN_CORRIDOR, ring[3])
    missing = []
    for layer in LAYER_ORDER[:7]:
        rects = [tuple(v / unit for v in rect) for kind, rect in design["blockages"] if kind == layer]
        step = 0.5
        for i in range(int((ring[2] - ring[0]) / step)):
            x = ring[0] + (i + 0.5) * step
            for j in range(int((ring[3] - ring[1]) / step)):
                y = ring[1] + (j + 0.5) * step
                if layer == "M5" and corridor[0] <= x <= corridor[2] and y >= corridor[1]:
                    continue
                if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                    missing.append(f"{layer} at ({x:.1f}, {y:.1f})")
                    break
            if missing and missing[-1].startswith(layer):
                break
    report.check(not missing, "PLL routing blockage",
                 "M1 to M7 blocked over the PLL and its ring, M5 open over and above its pins" if not missing
                 else "open: " + ", ".join(missing))


def centroid(design, macros, prefixes):
    unit = design["unit"]
    boxes = [box_of(c, macros, unit) for name, c in design["components"].items()
             if name.startswith(prefixes) and c["status"] != "UNPLACED"]
    if not boxes:
        return 0, None
    x = sum(box[0] + box[2] for box in boxes) / (2 * len(boxes))
    y = sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))
    return len(boxes), (x, y)


def pin_box(component, pin, macros, unit):
    width, height = macros[component["master"]]["size"]
    x1, y1, x2, y2 = pin
    if component["orient"] in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if component["orient"] in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    x, y = component["x"] / unit, component["y"] / unit
    return (x + x1, y + y1, x + x2, y + y2)


def check_groups(report, design, macros):
    unit = design["unit"]
    die = tuple(value / unit for value in design["die"])
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    partitions = {name: c for name, c in design["components"].items() if c["master"] == "csi_partition"}
    boxes = [box_of(c, macros, unit) for c in partitions.values()]
    strip_bottom = max((box[3] for box in boxes if box[3] <= centre[1]), default=centre[1])
    strip_top = min((box[1] for box in boxes if box[1] >= centre[1]), default=centre[1])

    # Stations at the west edge, the centre and the east edge of the bus strip
    middle = (strip_bottom + strip_top) / 2
    planned = {"west": (die[0], middle), "centre": (centre[0], middle), "east": (die[2], middle)}
    for station, place in STATION_PLACES.items():
        count, point = centroid(design, macros, (station + ".",))
        if point is None:
            report.check(False, f"{station} place", "no placed cells")
            continue
        distance = ((point[0] - planned[place][0]) ** 2 + (point[1] - planned[place][1]) ** 2) ** 0.5
        report.check(distance <= STATION_DISTANCE, f"{station} place",
                     f"{count} cells centred at ({point[0]:.1f}, {point[1]:.1f}), {distance:.1f} um from the "
                     f"{place} of the bus strip, at most {STATION_DISTANCE:g}")

    # Link registers and beam station against their partition's link pins
    for name in sorted(partitions):
        index = name[-1]
        count, point = centroid(design, macros, (f"u_link{index}.", f"u_beam_broadcast.u_beam_station{index}."))
        pins = [pin_box(partitions[name], pin["box"], macros, unit)
                for pin_name, pin in macros["csi_partition"]["pins"].items()
                if re.match(LINK_PINS, pin_name) and pin["box"]]
        if point is None or not pins:
            report.check(False, f"link{index} place", "no placed cells" if point is None else "no link pins")
            continue
        pin_x = sum(box[0] + box[2] for box in pins) / (2 * len(pins))
        pin_y1 = min(box[1] for box in pins)
        pin_y2 = max(box[3] for box in pins)
        along = min(max(point[1], pin_y1), pin_y2)
        distance = ((point[0] - pin_x) ** 2 + (point[1] - along) ** 2) ** 0.5
        report.check(distance <= LINK_DISTANCE, f"link{index} place",
                     f"{count} cells centred at ({point[0]:.1f}, {point[1]:.1f}), {distance:.1f} um from "
                     f"{name}'s link pins, at most {LINK_DISTANCE:g}")


def check_pins(report, design, macros, level):
    unit = design["unit"]
    die = tuple(value / unit for value in design["die"])
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["x"] is None]
    report.check(not unplaced, "pins placed", f"{len(signal)} signal pins" + (f", {len(unplaced)} unplaced" if unplaced else ""))

    def edge_of(pin):
        x, y = pin["x"] / unit, pin["y"] / unit
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    placed = {name: pin for name, pin in signal.items() if pin["x"] is not None}
    if level == "csi_partition":
        wrong = [name for name, pin in placed.items() if edge_of(pin) != "east"]
        report.check(not wrong, "pin edge", "all on the east edge" if not wrong
                     else f"{len(wrong)} off the east edge, such as {wrong[0]}")
        height = die[3] - die[1]
        top = max((pin["y"] / unit - die[1] for pin in placed.values()), default=0.0)
        report.check(top <= PIN_CLUSTER_SHARE * height, "pin cluster",
                     f"pins up to {top:.1f} um of the {height:.1f} um edge, planned within "
                     f"{PIN_CLUSTER_SHARE:.0%} from the corner nearest the die centre")
        layers = {pin["layer"] for pin in placed.values()}
        report.check(layers <= set(LAYER_ORDER[:6]), "pin layers", "on " + ", ".join(sorted(layers)))
        return

    wrong = []
    for name, pin in placed.items():
        planned = "south"
        for patterns, edge in TOP_EDGES:
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns):
                planned = edge
                break
        if edge_of(pin) != planned:
            wrong.append(f"{name} on {edge_of(pin)}, planned {planned}")
    report.check(not wrong, "pin edges", "chest_ north, csi_ and sample_out_ east, sample_in_ and fe_ west, "
                 "the rest south" if not wrong else f"{len(wrong)} wrong, such as {wrong[0]}")
    partitions = [box_of(c, macros, unit) for c in design["components"].values() if c["master"] == "csi_partition"]
    blocked = [name for name, pin in placed.items()
               if any(r[0] <= pin["x"] / unit <= r[2] and r[1] <= pin["y"] / unit <= r[3]
                      for r in [(p[0] - 0.1, p[1] - 0.1, p[2] + 0.1, p[3] + 0.1) for p in partitions])]
    report.check(not blocked, "pins in the strips", "no pin over a partition" if not blocked
                 else f"{len(blocked)} over a partition, such as {blocked[0]}")
    layers = {pin["layer"] for pin in placed.values()}
    report.check(layers <= set(LAYER_ORDER[:7]), "pin layers", "on " + ", ".join(sorted(layers)))


def check_scan(report, design, macros, level):
    netlist = Netlist(design, macros)
    plan = LEVELS[level]
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    domains = {name: sorted(netlist.clock_domain(name, plan["sources"])) for name in flops}
    unclocked = [name for name, found in domains.items() if len(found) != 1]
    report.check(not unclocked, "scan flop domains",
                 f"{len(flops)} scan flops, one domain each" if not unclocked
                 else f"{len(unclocked)} without exactly one domain, such as {unclocked[0]}")
    domains = {name: found[0] for name, found in domains.items() if len(found) == 1}

    on_chain = set()
    for domain, indexes in plan["chains"].items():
        for index in indexes:
            chain = []
            net = netlist.port_net.get(f"scan_in[{index}]")
            end = netlist.port_net.get(f"scan_out[{index}]")
            complete = False
            while net is not None and len(chain) <= len(flops):
                reached, loads = netlist.through_buffers(net, "SI", flops)
                if end in reached and not loads:
                    complete = bool(chain)
                    break
                if len(loads) != 1:
                    break
                chain.append(loads[0])
                net = netlist.pin_net.get((loads[0], "QN"))
            wrong = [inst for inst in chain if domains.get(inst) != domain]
            ending = chain and netlist.first_stage(chain[-1], domain, domains)
            report.check(complete and not wrong and not ending, f"scan chain {index}",
                         f"{len(chain)} flops of {domain}" if complete and not wrong and not ending
                         else (f"broken after {len(chain)} flops" if not complete
                               else f"{len(wrong)} flops of another domain" if wrong
                               else f"ends on the synchronizer stage {chain[-1]}"))
            on_chain.update(chain)
    off = sorted(flops - on_chain)
    report.check(not off, "scan coverage", f"every scan flop on a chain" if not off
                 else f"{len(off)} scan flops on no chain, such as {off[0]}")

    if level == "fils_csi":
        wrong = []
        for partition in range(4):
            for bit in range(8):
                inst = f"u_partition{partition}"
                into, _ = netlist.through_buffers(netlist.port_net.get(f"scan_in[{8 * partition + bit}]"))
                out, _ = netlist.through_buffers(netlist.pin_net.get((inst, f"scan_out[{bit}]")))
                if not any((inst, f"scan_in[{bit}]") in design["nets"].get(net, []) for net in into):
                    wrong.append(f"scan_in[{8 * partition + bit}]")
                if netlist.port_net.get(f"scan_out[{8 * partition + bit}]") not in out:
                    wrong.append(f"scan_out[{8 * partition + bit}]")
        report.check(not wrong, "partition chains", "chains 0 to 31 reach the partitions" if not wrong
                     else f"{len(wrong)} not wired to their partition, such as {wrong[0]}")


def check_layers(report, settings, level):
    planned = LEVELS[level]["max_layer"]
    actual = settings.get("MAX_ROUTING_LAYER", "")
    report.check(actual == planned, "routing layers", f"MAX_ROUTING_LAYER {actual or 'unset'}, planned {planned}")


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, REPO) if path.startswith(REPO + os.sep) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(REPO, "build"), help="build folder of the flow")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append", help="level to check, default both")
    parser.add_argument("--def", dest="def_file", help="placed DEF in place of the build's, with one --level")
    parser.add_argument("--floorplan-def", help="floorplan DEF in place of the build's; default the placed one with --def")
    parser.add_argument("--config", help="flow settings in place of flow/LEVEL/config.mk, with one --level")
    parser.add_argument("--partition-lef", help="partition abstract in place of the build's")
    args = parser.parse_args()
    levels = args.level or ["csi_partition", "fils_csi"]
    if (args.def_file or args.floorplan_def or args.config) and len(levels) != 1:
        parser.error("--def, --floorplan-def and --config need exactly one --level")

    lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")))
    lefs += sorted(glob.glob(os.path.join(REPO, "views", "*.lef")))
    partition_lef = args.partition_lef or os.path.join(args.build, "csi_partition", "views", "csi_partition.lef")
    if os.path.exists(partition_lef):
        lefs.append(partition_lef)
    macros = read_lefs(lefs)

    report = Report()
    for level in levels:
        def_file = args.def_file or os.path.join(args.build, level, "place", f"{level}.def")
        floorplan_file = args.floorplan_def or (args.def_file if args.def_file
                                                else os.path.join(args.build, level, "floorplan", f"{level}.def"))
        config = args.config or os.path.join(REPO, "flow", level, "config.mk")
        print(f"{level}: {shown(def_file)} with {shown(config)}", flush=True)
        settings = read_settings(config)
        check_layers(report, settings, level)
        if not os.path.exists(def_file):
            report.check(False, "placed DEF", f"{def_file} is missing")
            continue
        design = read_def(def_file)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
        if unknown:
            report.check(False, "views", "no LEF for " + ", ".join(unknown))
            continue
        check_macros(report, design, macros, level)
        check_pins(report, design, macros, level)
        if level == "csi_partition":
            if not os.path.exists(floorplan_file):
                report.check(False, "floorplan DEF", f"{floorplan_file} is missing")
            else:
                floorplan = design if floorplan_file == def_file else read_def(floorplan_file)
                check_utilization(report, floorplan, design, macros, settings)
        else:
            check_pll(report, design, macros)
            check_groups(report, design, macros)
        check_scan(report, design, macros, level)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
