#!/usr/bin/env python3
"""Figures of the clock tree in a DEF after the tree stage: gate copies and their registers, and each floorplan region.

The clock nets are found by tracing from the clock ports through buffers, inverters and clock
gates (CLK to GCLK), not from the nets' USE CLOCK, which is only compared. Exit 0 with the
figures written, 1 when the clock network is broken (a clock net without a driver or with two,
an unknown cell on a clock net, an unplaced clock cell), 2 when a DEF or LEF can't be read.
"""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
STACK_MACRO = re.compile(r"^fakeregfile")
SPARE = re.compile(r"^spare_\d+_(\d+|tie)$")
COPY = re.compile(r"^(.*)_copy(\d+)$")
GATE_CLOCK_IN, GATE_CLOCK_OUT = "CLK", "GCLK"
REGISTER_CLOCK = "CLK"
SMALL_LEAF_PINS = 10
HISTOGRAM = ((1, 4), (5, 9), (10, 19), (20, 28), (29, None))
LEAF_HISTOGRAM = ((2, 4), (5, 9), (10, 19), (20, 29), (30, None))
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SWAPPED = {"E", "W", "FE", "FW"}

# Names of a band's gaps other than its pin channels, west to east, and of its ends
GAP_NAMES = {"north": ["descriptor gap"], "south": ["APB gap"]}
END_NAMES = {("south", "west"): "clock gap"}


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# LEF: sites, cell sizes, classes and pin directions
def read_lefs(paths):
    cells = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open_text(path) as file:
            for line in file:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = {"size": None, "class": None, "pins": {}}
                elif words[0] == "SITE" and len(words) > 1 and macro is None and ";" not in words:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if site is not None:
                        sites[site] = size
                    elif macro is not None and pin is None:
                        cells[macro]["size"] = size
                elif words[0] == "CLASS" and macro is not None and pin is None and len(words) > 1:
                    cells[macro]["class"] = words[1]
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                    cells[macro]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    cells[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
                    elif words[1] == site:
                        site = None
    if not cells:
        raise Unreadable("no MACRO in the LEF files")
    return cells, sites


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("*.lef"))
    if not lefs:
        raise Unreadable(f"no LEF files under {platform}")
    return lefs


# DEF: header, rows, components, pins and net connections; wiring comes in a second pass
def statements(file, first_line):
    """Statements of a section up to its END line, each as text up to its semicolon."""
    text = []
    for number, line in enumerate(file, first_line):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not text:
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield number, " ".join(text)
            text = []
    raise Unreadable("file ends inside a section")


def read_def(path):
    layout = {"design": None, "units": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "wired": False}
    sections = set()
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                layout["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                    raise Unreadable(f"line {number}: unparsed ROW")
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                read_components(file, number + 1, int(words[1]), layout["components"])
            elif words[0] == "PINS":
                sections.add("PINS")
                read_pins(file, number + 1, layout["pins"])
            elif words[0] == "NETS":
                sections.add("NETS")
                layout["wired"] = read_nets(file, number + 1, layout["nets"])
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise Unreadable(f"no {section} section")
    if layout["units"] is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    if not layout["rows"]:
        raise Unreadable("no ROW lines")
    return layout


def read_components(file, first_line, count, components):
    for number, text in statements(file, first_line):
        words = text.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"line {number}: unparsed component: {text.strip()[:80]}")
        placement = PLACEMENT.search(text)
        components[words[1]] = {
            "master": words[2],
            "place": (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None,
        }
    if len(components) != count:
        raise Unreadable(f"COMPONENTS says {count} but {len(components)} were read")


def read_pins(file, first_line, pins):
    for number, text in statements(file, first_line):
        words = text.split()
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"line {number}: unparsed pin: {text.strip()[:80]}")
        net = re.search(r"\+\s*NET\s+(\S+)", text)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
        placement = PLACEMENT.search(text)
        pins[words[1]] = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else None,
            "place": (int(placement.group(2)), int(placement.group(3))) if placement else None,
        }


def read_nets(file, first_line, nets):
    """Connections and USE of every net; True when any net carries routed wiring."""
    wired = False
    for number, text in statements(file, first_line):
        words = text.split()
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"line {number}: unparsed net: {text.strip()[:80]}")
        head, _, rest = text.partition("+")
        head = head.rstrip().rstrip(";")
        connections = CONNECTION.findall(head)
        leftover = CONNECTION.sub(" ", head).split()
        if leftover[:1] != ["-"] or len(leftover) != 2:
            raise Unreadable(f"line {number}: net {words[1]}: unparsed connection text {' '.join(leftover[2:])[:60]}")
        use = re.search(r"\+\s*USE\s+(\w+)", "+" + rest)
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s", "+" + rest) is not None
        wired = wired or routed
        nets[words[1]] = {"pins": connections, "use": use.group(1) if use else None, "routed": routed}
    return wired


# Wiring: the length of each path segment, read only for the clock nets
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


def path_segments(text, net):
    """Segments of a net's routed paths as (x0, y0, x1, y1) in DEF units."""
    segments = []
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    in_path = False
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            in_path = False
            index += 1
            if index < len(tokens) and tokens[index] in WIRE_KEYWORDS:
                in_path = True
                index += 1
                last = None
                # layer name
                index += 1
            continue
        if token == ";":
            index += 1
            continue
        if not in_path:
            index += 1
            continue
        if token == "NEW":
            last = None
            index += 2
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            index += 2
        elif token in ("RECT", "VIRTUAL"):
            # a patch or a virtual jump carries no wire length
            close = tokens.index(")", index)
            if token == "VIRTUAL":
                last = None
            index = close + 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Unreadable(f"net {net}: unparsed point ( {' '.join(values)} )")
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            try:
                point = (int(x), int(y))
            except ValueError:
                raise Unreadable(f"net {net}: unparsed point ( {' '.join(values)} )") from None
            if last is not None and point != last:
                if point[0] != last[0] and point[1] != last[1]:
                    raise Unreadable(f"net {net}: diagonal wire {last} to {point}")
                segments.append((last[0], last[1], point[0], point[1]))
            last = point
            index = close + 1
        elif re.match(r"^[A-Za-z_][\w\[\]]*$", token):
            # a via at the last point
            index += 1
        else:
            raise Unreadable(f"net {net}: unparsed wiring token {token}")
    return segments


def read_wiring(path, wanted):
    wiring = {}
    with open_text(path) as file:
        for line in file:
            if line.startswith("NETS"):
                break
        else:
            raise Unreadable("no NETS section on the second pass")
        for _, text in statements(file, 0):
            name = text.split()[1]
            if name in wanted:
                _, _, rest = text.partition("+")
                wiring[name] = path_segments("+" + rest, name)
    return wiring


# Geometry
def cell_box(layout, cells, name):
    component = layout["components"][name]
    if component["place"] is None:
        raise Broken(f"{name} is on a clock net but not placed")
    master = component["master"]
    if master not in cells or cells[master]["size"] is None:
        raise Unreadable(f"no LEF size for {master} ({name})")
    width, height = cells[master]["size"]
    if component["place"][2] in SWAPPED:
        width, height = height, width
    units = layout["units"]
    x, y = component["place"][0] / units, component["place"][1] / units
    return (x, y, x + width, y + height)


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def core_box(layout, sites):
    units = layout["units"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unreadable(f"no LEF SITE {site}")
        width, height = sites[site]
        boxes.append((x / units, y / units,
                      x / units + max(count_x - 1, 0) * step_x / units + width,
                      y / units + max(count_y - 1, 0) * step_y / units + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def merge_intervals(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + 1e-6:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def derive_regions(core, macros, channel_width, channel_tolerance):
    """Rectangles that tile the core, each with a region name, from the macros' places."""
    stack = [box for master, box in macros if STACK_MACRO.match(master)]
    band_macros = [box for master, box in macros if not STACK_MACRO.match(master)]
    if not band_macros:
        raise Broken("no band macros to derive regions from")

    # Bands: macros whose heights overlap, named from the south
    bands = []
    for low, high in merge_intervals([(box[1], box[3]) for box in band_macros]):
        members = [box for box in band_macros if box[1] >= low - 1e-6 and box[3] <= high + 1e-6]
        bands.append({"y": (low, high), "x": merge_intervals([(box[0], box[2]) for box in members])})
    if len(bands) == 2:
        bands[0]["name"], bands[1]["name"] = "south", "north"
    else:
        for number, band in enumerate(bands, 1):
            band["name"] = f"band {number}"
    stack_box = None
    if stack:
        stack_box = (min(b[0] for b in stack), min(b[1] for b in stack), max(b[2] for b in stack),
                     max(b[3] for b in stack))

    # Horizontal slices at every band and stack edge
    cuts = {core[1], core[3]}
    for band in bands:
        cuts.update(band["y"])
    if stack_box:
        cuts.update((stack_box[1], stack_box[3]))
    cuts = sorted(y for y in cuts if core[1] <= y <= core[3])
    rectangles = []
    for bottom, top in zip(cuts, cuts[1:]):
        if top - bottom < 1e-6:
            continue
        middle = (bottom + top) / 2
        east = core[2]
        if stack_box and stack_box[1] <= middle <= stack_box[3]:
            east = stack_box[0]
            rectangles.append(("export stack", (stack_box[0], bottom, stack_box[2], top)))
            if stack_box[2] < core[2] - 1e-6:
                rectangles.append(("east edge", (stack_box[2], bottom, core[2], top)))
        band = next((band for band in bands if band["y"][0] <= middle <= band["y"][1]), None)
        if band is None:
            below = [b for b in bands if b["y"][1] <= bottom + 1e-6]
            above = [b for b in bands if b["y"][0] >= top - 1e-6]
            name = "centre band" if below and above else ("south edge" if above else "north edge")
            rectangles.append((name, (core[0], bottom, east, top)))
            continue

        # Within a band: ends, macros, pin channels and other gaps, west to east
        label = band["name"]
        edges = [interval for interval in band["x"] if interval[1] > core[0] and interval[0] < east]
        gaps = []
        position = core[0]
        for low, high in edges:
            if low > position + 1e-6:
                gaps.append((position, low))
            rectangles.append((f"{label} band macros", (max(low, core[0]), bottom, min(high, east), top)))
            position = high
        if east > position + 1e-6:
            gaps.append((position, east))
        inner = [gap for gap in gaps if gap[0] > core[0] + 1e-6 and gap[1] < east - 1e-6]
        channel_number = 0
        other = [gap for gap in inner if abs(gap[1] - gap[0] - channel_width) > channel_tolerance]
        names = GAP_NAMES.get(label, [])
        for low, high in gaps:
            if (low, high) not in inner:
                side = "west" if low <= core[0] + 1e-6 else "east"
                if side == "east" and east < core[2] - 1e-6:
                    name = "export stack front"
                else:
                    name = f"{label} {END_NAMES.get((label, side), side + ' end')}"
            elif abs(high - low - channel_width) <= channel_tolerance:
                channel_number += 1
                name = f"{label} channel {channel_number}"
            elif len(other) == len(names):
                name = f"{label} {names[other.index((low, high))]}"
            else:
                name = f"{label} gap {other.index((low, high)) + 1}"
            rectangles.append((name, (low, bottom, high, top)))

    area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in rectangles)
    if abs(area - (core[2] - core[0]) * (core[3] - core[1])) > 1.0:
        raise Broken(f"regions cover {area:.1f} um2 of a {((core[2] - core[0]) * (core[3] - core[1])):.1f} um2 core")
    return rectangles


def region_of(rectangles, point):
    x, y = point
    for name, box in rectangles:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    for name, box in rectangles:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return name
    return "outside core"


def clip_segment(rectangles, segment):
    """Length of a horizontal or vertical segment (um) within each region."""
    x0, y0, x1, y1 = segment
    lengths = {}
    inside = 0.0
    for name, box in rectangles:
        if y0 == y1:
            if not box[1] <= y0 < box[3]:
                continue
            part = min(max(x0, x1), box[2]) - max(min(x0, x1), box[0])
        else:
            if not box[0] <= x0 < box[2]:
                continue
            part = min(max(y0, y1), box[3]) - max(min(y0, y1), box[1])
        if part > 0:
            lengths[name] = lengths.get(name, 0.0) + part
            inside += part
    outside = abs(x1 - x0) + abs(y1 - y0) - inside
    if outside > 1e-9:
        lengths["outside core"] = lengths.get("outside core", 0.0) + outside
    return lengths


# Clock network
def trace_clock(layout, cells, ports):
    """Clock nets from the ports down, with each net's driver and typed loads."""
    components = layout["components"]
    nets = layout["nets"]
    connections = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            if instance != "PIN":
                connections.setdefault(instance, {})[pin] = name

    def family(instance):
        return FLAVOR.sub("", components[instance]["master"])

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(layout["pins"].get(pin, {}).get("direction"), "INOUT")
        if instance not in components:
            raise Broken(f"no component {instance}")
        master = components[instance]["master"]
        if master not in cells:
            raise Unreadable(f"no LEF cell {master} ({instance})")
        if pin not in cells[master]["pins"]:
            raise Broken(f"{instance}: {master} has no pin {pin}")
        return cells[master]["pins"][pin]

    # A net marked as a clock must have a driver even where the trace does not reach it
    for name, net in nets.items():
        if net["use"] == "CLOCK" and not any(direction(instance, pin) == "OUTPUT" for instance, pin in net["pins"]):
            raise Broken(f"clock net {name} has no driver")

    clock = {}
    queue = []
    for port in ports:
        if port not in layout["pins"] or layout["pins"][port]["net"] not in nets:
            raise Broken(f"no clock port {port} on a net")
        queue.append((layout["pins"][port]["net"], port))
    while queue:
        name, root = queue.pop()
        if name in clock:
            if clock[name]["root"] != root:
                raise Broken(f"net {name} is reached from both {clock[name]['root']} and {root}")
            continue
        if name not in nets:
            raise Broken(f"clock net {name} is not in NETS")
        drivers = []
        loads = []
        for instance, pin in nets[name]["pins"]:
            if instance != "PIN" and instance not in components:
                raise Broken(f"net {name}: no component {instance}")
            if direction(instance, pin) == "OUTPUT":
                drivers.append((instance, pin))
            else:
                loads.append((instance, pin))
        if len(drivers) != 1:
            raise Broken(f"clock net {name} has {len(drivers)} drivers" +
                         (f" ({', '.join(f'{i} {p}' for i, p in drivers)})" if drivers else ""))
        record = {"root": root, "driver": drivers[0], "buffers": [], "gates": [], "registers": [],
                  "macro_pins": []}
        for instance, pin in loads:
            if instance == "PIN":
                raise Broken(f"clock net {name} leaves at port {pin}")
            kind = family(instance)
            if BUFFER.match(kind) or INVERTER.match(kind):
                outputs = [p for p, d in cells[components[instance]["master"]]["pins"].items() if d == "OUTPUT"]
                if len(outputs) != 1:
                    raise Broken(f"{instance}: {kind} has {len(outputs)} outputs")
                record["buffers"].append(instance)
                following = connections[instance].get(outputs[0])
                if following is None:
                    raise Broken(f"clock buffer {instance} drives no net")
                queue.append((following, root))
            elif GATE.match(kind) and pin == GATE_CLOCK_IN:
                record["gates"].append(instance)
                following = connections[instance].get(GATE_CLOCK_OUT)
                if following is None:
                    raise Broken(f"clock gate {instance} drives no net")
                queue.append((following, root))
            elif REGISTER.match(kind) and pin == REGISTER_CLOCK:
                record["registers"].append(instance)
            elif MACRO.match(kind):
                record["macro_pins"].append((instance, pin))
            else:
                raise Broken(f"clock net {name} reaches {instance} ({kind}) at pin {pin}")
        clock[name] = record
    return clock, connections


def net_pins_um(layout, cells, name, boxes):
    points = []
    units = layout["units"]
    for instance, pin in layout["nets"][name]["pins"]:
        if instance == "PIN":
            place = layout["pins"][pin]["place"]
            if place is None:
                raise Broken(f"port {pin} is not placed")
            points.append((place[0] / units, place[1] / units))
        else:
            if instance not in boxes:
                boxes[instance] = cell_box(layout, cells, instance)
            points.append(center(boxes[instance]))
    return points


def figures(path, lefs, ports, channel_width, channel_tolerance):
    cells, sites = read_lefs(lefs)
    layout = read_def(path)
    units = layout["units"]
    core = core_box(layout, sites)
    macros = []
    for name, component in layout["components"].items():
        if MACRO.match(component["master"]):
            macros.append((component["master"], cell_box(layout, cells, name)))
    rectangles = derive_regions(core, macros, channel_width, channel_tolerance)
    clock, connections = trace_clock(layout, cells, ports)

    boxes = {}

    def place(instance):
        if instance not in boxes:
            boxes[instance] = cell_box(layout, cells, instance)
        return center(boxes[instance])

    def driver_place(record):
        instance, pin = record["driver"]
        if instance == "PIN":
            return tuple(value / units for value in layout["pins"][pin]["place"])
        return place(instance)

    # Regions
    region_names = []
    for name, _ in rectangles:
        if name not in region_names:
            region_names.append(name)
    region_names.append("outside core")
    regions = {name: {"registers": 0, "gates": 0, "buffers": 0, "taps": 0, "leaf_nets": 0, "small_leaf_nets": 0,
                      "wire_um": 0.0} for name in region_names}
    for record in clock.values():
        for instance in record["registers"]:
            regions[region_of(rectangles, place(instance))]["registers"] += 1
        for instance in record["buffers"]:
            region = regions[region_of(rectangles, place(instance))]
            region["buffers"] += 1
            region["taps"] += instance.endswith("_tap")
        for instance in record["gates"]:
            regions[region_of(rectangles, place(instance))]["gates"] += 1

    # Leaf nets and wire
    wire_source = "routed" if layout["wired"] else "half-perimeter"
    if layout["wired"]:
        wiring = read_wiring(path, set(clock))
    unwired = []
    dead = []
    leaf_sizes = []
    for name, record in clock.items():
        region = regions[region_of(rectangles, driver_place(record))]
        if len(layout["nets"][name]["pins"]) == 1:
            dead.append(record["driver"][0])
            continue
        if record["registers"] or record["macro_pins"]:
            pins = len(layout["nets"][name]["pins"])
            leaf_sizes.append(pins)
            region["leaf_nets"] += 1
            region["small_leaf_nets"] += pins < SMALL_LEAF_PINS
        if layout["wired"]:
            if not wiring.get(name):
                unwired.append(name)
            for segment in wiring.get(name, []):
                for part, length in clip_segment(rectangles, [value / units for value in segment]).items():
                    regions[part]["wire_um"] += length
        else:
            points = net_pins_um(layout, cells, name, boxes)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            region["wire_um"] += max(xs) - min(xs) + max(ys) - min(ys)

    # Gate groups: everything below a gate through buffers, down to the next gate
    macro_boxes = [box for _, box in macros]
    groups = []
    gated = set()
    for name, record in clock.items():
        for gate in record["gates"]:
            group = {"gate": gate, "registers": [], "macro_pins": [], "buffers": 0, "levels": 0, "gates_below": 0}
            pending = [(connections[gate][GATE_CLOCK_OUT], 0)]
            while pending:
                net, depth = pending.pop()
                below = clock[net]
                group["registers"] += below["registers"]
                group["macro_pins"] += below["macro_pins"]
                group["gates_below"] += len(below["gates"])
                if below["registers"]:
                    group["levels"] = max(group["levels"], depth)
                for buffer in below["buffers"]:
                    group["buffers"] += 1
                    output = [p for p, d in cells[layout["components"][buffer]["master"]]["pins"].items()
                              if d == "OUTPUT"][0]
                    pending.append((connections[buffer][output], depth + 1))
            gated.update(group["registers"])
            groups.append(summarize_group(group, place(gate), [place(r) for r in group["registers"]], rectangles,
                                          macro_boxes))
    groups.sort(key=group_order)

    all_registers = [r for record in clock.values() for r in record["registers"]]
    register_groups = [group for group in groups if group["registers"]]
    histogram = {}
    for low, high in HISTOGRAM:
        label = f"{low}-{high}" if high else f"{low}+"
        histogram[label] = sum(low <= group["registers"] and (high is None or group["registers"] <= high)
                               for group in register_groups)
    leaf_histogram = {}
    for low, high in LEAF_HISTOGRAM:
        label = f"{low}-{high}" if high else f"{low}+"
        leaf_histogram[label] = sum(low <= pins and (high is None or pins <= high) for pins in leaf_sizes)
    use_clock = {name for name, net in layout["nets"].items() if net["use"] == "CLOCK"}
    totals = {
        "clock_nets": len(clock),
        "buffers": sum(len(record["buffers"]) for record in clock.values()),
        "taps": sum(instance.endswith("_tap") for record in clock.values() for instance in record["buffers"]),
        "gates": len(groups),
        "register_groups": len(register_groups),
        "macro_groups": sum(1 for group in groups if not group["registers"] and group["macro_pins"]),
        "registers": len(all_registers),
        "spare_registers": sum(1 for r in all_registers if SPARE.match(r)),
        "ungated_registers": len(all_registers) - len(gated),
        "macro_clock_pins": sum(len(record["macro_pins"]) for record in clock.values()),
        "wire_um": sum(region["wire_um"] for region in regions.values()),
        "leaf_nets": len(leaf_sizes),
        "small_leaf_nets": sum(pins < SMALL_LEAF_PINS for pins in leaf_sizes),
        "groups_straddling_macro": sum(group["straddles_macro"] for group in register_groups),
        "groups_spanning_regions": sum(len(group["register_regions"]) > 1 for group in register_groups),
        "mean_copy_distance_um": mean([group["mean_distance_um"] for group in register_groups]),
        "max_copy_distance_um": max([group["max_distance_um"] for group in register_groups], default=0.0),
        "groups_with_buffers": sum(group["buffers"] > 0 for group in register_groups),
        "group_buffers": sum(group["buffers"] for group in register_groups),
        "histogram": histogram,
        "leaf_histogram": leaf_histogram,
        "dead_buffers": len(dead),
        "use_clock_not_traced": len(use_clock - set(clock)),
        "traced_without_use_clock": len(set(clock) - use_clock),
        "unwired_clock_nets": len(unwired),
    }
    return {
        "design": layout["design"],
        "source": str(path),
        "clock_nets_from": f"trace from {', '.join(ports)} through buffers, inverters and clock gates",
        "wire": wire_source,
        "core_um": core,
        "region_boxes": [{"region": name, "box_um": [round(v, 3) for v in box]} for name, box in rectangles],
        "regions": {name: {key: round(value, 1) if isinstance(value, float) else value for key, value in region.items()}
                    for name, region in regions.items()},
        "groups": groups,
        "totals": totals,
        "unwired": sorted(unwired),
        "dead_buffers": sorted(dead),
    }


def mean(values):
    return sum(values) / len(values) if values else 0.0


def group_order(group):
    copy = COPY.match(group["gate"])
    return (copy.group(1) if copy else group["gate"], int(copy.group(2)) if copy else 0)


def summarize_group(group, gate_place, places, rectangles, macro_boxes):
    distances = [abs(x - gate_place[0]) + abs(y - gate_place[1]) for x, y in places]
    box = None
    overlap = 0.0
    register_regions = sorted({region_of(rectangles, point) for point in places})
    if places:
        box = (min(x for x, _ in places), min(y for _, y in places), max(x for x, _ in places),
               max(y for _, y in places))
        for m in macro_boxes:
            overlap += max(0.0, min(box[2], m[2]) - max(box[0], m[0])) * max(0.0, min(box[3], m[3]) - max(box[1], m[1]))
    gate = group["gate"]
    if COPY.match(gate):
        kind = "copy"
    elif not group["registers"] and group["macro_pins"]:
        kind = "macro"
    else:
        kind = "gate"
    return {
        "gate": gate,
        "kind": kind,
        "registers": len(group["registers"]),
        "macro_pins": len(group["macro_pins"]),
        "box_um": [round(value, 3) for value in box] if box else None,
        "straddles_macro": overlap > 0,
        "macro_overlap_um2": round(overlap, 1),
        "register_regions": register_regions,
        "mean_distance_um": round(mean(distances), 2) if distances else None,
        "max_distance_um": round(max(distances), 2) if distances else None,
        "buffers": group["buffers"],
        "levels": group["levels"],
        "gates_below": group["gates_below"],
        "region": region_of(rectangles, gate_place),
        "place_um": [round(value, 3) for value in gate_place],
    }


# Report
def distance(value):
    return "-" if value is None else f"{value:.1f}"


def table(out, header, rows, right, above=None):
    heads = [above, header] if above else [header]
    widths = [max(len(str(row[column])) for row in heads + rows) for column in range(len(header))]
    for row in heads + rows:
        fields = [str(value).rjust(width) if column in right else str(value).ljust(width)
                  for column, (value, width) in enumerate(zip(row, widths))]
        out.write("  ".join(fields).rstrip() + "\n")


def write_report(out, result):
    totals = result["totals"]
    out.write(f"Clock tree of {result['design']}, from {result['source']}\n")
    out.write(f"Clock nets: {result['clock_nets_from']} ({totals['clock_nets']} nets; "
              f"{totals['use_clock_not_traced']} USE CLOCK nets not reached, {totals['traced_without_use_clock']} "
              f"reached without USE CLOCK). Wire: {result['wire']}.\n")
    out.write("Places are cell centres in um, distances Manhattan from the gate to each register.\n\n")

    out.write("Gate groups\n\n")
    header = ("gate", "kind", "regs", "macro", "bbox_um", "flags", "overlap_um2", "mean_um", "max_um", "bufs", "levels",
              "region")
    rows = []
    for group in result["groups"]:
        flags = ("M" if group["straddles_macro"] else "") + \
                (f"R{len(group['register_regions'])}" if len(group["register_regions"]) > 1 else "")
        box = " ".join(f"{value:.1f}" for value in group["box_um"]) if group["box_um"] else "-"
        rows.append((group["gate"], group["kind"], group["registers"], group["macro_pins"], box, flags or "-",
                     f"{group['macro_overlap_um2']:.0f}", distance(group["mean_distance_um"]),
                     distance(group["max_distance_um"]), group["buffers"], group["levels"], group["region"]))
    table(out, header, rows, {2, 3, 6, 7, 8, 9, 10})
    out.write("\nflags: M the registers' box overlaps a macro (by overlap_um2), Rn the registers lie in n regions\n\n")
    if result["dead_buffers"]:
        out.write(f"Clock buffers whose output net has no load: {', '.join(result['dead_buffers'])}\n\n")

    out.write("Regions\n\n")
    write_regions(out, [result])
    out.write("\nRegion boxes (um)\n\n")
    table(out, ("region", "x0", "y0", "x1", "y1"),
          [(box["region"], *(f"{value:.3f}" for value in box["box_um"])) for box in result["region_boxes"]],
          {1, 2, 3, 4})
    out.write("\nTotals\n\n")
    write_totals(out, [result])


REGION_COLUMNS = (("registers", "regs", "{}"), ("gates", "gates", "{}"), ("buffers", "bufs", "{}"),
                  ("leaf_nets", "leaves", "{}"), ("small_leaf_nets", f"<{SMALL_LEAF_PINS}pin", "{}"),
                  ("wire_um", "wire_um", "{:.0f}"))


def write_regions(out, results):
    names = []
    for result in results:
        for name, region in result["regions"].items():
            if name not in names and any(region.values()):
                names.append(name)
    header = ["region"]
    above = [""]
    for _, title, _ in REGION_COLUMNS:
        for index in range(len(results)):
            header.append(title if len(results) == 1 else LABELS[index])
            above.append(title if index == 0 else "")
    rows = []
    for name in names + ["all"]:
        row = [name]
        for key, _, form in REGION_COLUMNS:
            for result in results:
                if name == "all":
                    row.append(form.format(sum(region[key] for region in result["regions"].values())))
                elif name in result["regions"]:
                    row.append(form.format(result["regions"][name][key]))
                else:
                    row.append("-")
        rows.append(row)
    table(out, header, rows, set(range(1, len(header))), above if len(results) > 1 else None)


TOTAL_LINES = (("clock nets", "clock_nets", "{}"), ("buffers and inverters", "buffers", "{}"),
               ("  of them taps", "taps", "{}"), ("clock gates", "gates", "{}"),
               ("  driving registers", "register_groups", "{}"), ("  driving macros only", "macro_groups", "{}"),
               ("registers", "registers", "{}"), ("  spare flops", "spare_registers", "{}"),
               ("  not behind a gate", "ungated_registers", "{}"), ("macro clock pins", "macro_clock_pins", "{}"),
               ("clock wire (um)", "wire_um", "{:.0f}"), ("leaf nets", "leaf_nets", "{}"),
               (f"leaf nets under {SMALL_LEAF_PINS} pins", "small_leaf_nets", "{}"),
               ("groups straddling a macro", "groups_straddling_macro", "{}"),
               ("groups in more than one region", "groups_spanning_regions", "{}"),
               ("mean of the groups' mean gate-register distance (um)", "mean_copy_distance_um", "{:.1f}"),
               ("largest gate-register distance (um)", "max_copy_distance_um", "{:.1f}"),
               ("groups with buffers below the gate", "groups_with_buffers", "{}"),
               ("buffers below gates", "group_buffers", "{}"),
               ("buffers without a load", "dead_buffers", "{}"),
               ("clock nets without wiring", "unwired_clock_nets", "{}"))


def write_totals(out, results):
    header = ["figure"] + ([""] if len(results) == 1 else LABELS[:len(results)])
    rows = []
    for title, key, form in TOTAL_LINES:
        rows.append([title] + [form.format(result["totals"][key]) for result in results])
    for label in results[0]["totals"]["histogram"]:
        rows.append([f"groups of {label} registers"] + [str(result["totals"]["histogram"][label])
                                                        for result in results])
    for label in results[0]["totals"]["leaf_histogram"]:
        rows.append([f"leaf nets of {label} pins"] + [str(result["totals"]["leaf_histogram"][label])
                                                      for result in results])
    table(out, header, rows, set(range(1, len(header))))


LABELS = ["a", "b"]


def load(path, arguments):
    if str(path).endswith(".json"):
        with open(path) as file:
            return json.load(file)
    lefs = arguments.lef or default_lefs()
    return figures(path, lefs, arguments.clock_port or ["clk", "pclk"], arguments.channel_width,
                   arguments.channel_tolerance)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", type=Path,
                        help="DEF after the tree stage or routed (.gz too), or the JSON of an earlier run; "
                             "two of them with --compare")
    parser.add_argument("--compare", action="store_true", help="print two layouts side by side")
    parser.add_argument("--labels", nargs=2, metavar=("A", "B"), help="column labels in the comparison")
    parser.add_argument("--lef", action="append", type=Path,
                        help="LEF with sites and cells (default every LEF of the platform under FLOW_HOME)")
    parser.add_argument("--clock-port", action="append", help="clock port to trace from (default clk and pclk)")
    parser.add_argument("--channel-width", type=float, default=12.0, help="pin channel width in um")
    parser.add_argument("--channel-tolerance", type=float, default=1.0, help="slack on the channel width in um")
    parser.add_argument("-o", "--output", type=Path, help="report file (standard output if left out)")
    parser.add_argument("--json", type=Path, help="also write the figures as JSON (one layout)")
    arguments = parser.parse_args(argv)
    if len(arguments.layouts) != (2 if arguments.compare else 1):
        parser.error("give one layout, or two with --compare")
    if arguments.labels:
        LABELS[:] = arguments.labels

    results = []
    for path in arguments.layouts:
        try:
            results.append(load(path, arguments))
        except (OSError, Unreadable, ValueError, IndexError, EOFError, json.JSONDecodeError) as error:
            print(f"error: {path}: {error}", file=sys.stderr)
            return 2
        except Broken as error:
            print(f"error: {path}: {error}", file=sys.stderr)
            return 1

    out = open(arguments.output, "w") if arguments.output else sys.stdout
    if arguments.compare:
        out.write(f"Clock trees compared: {LABELS[0]} {results[0]['source']}, {LABELS[1]} {results[1]['source']}\n")
        out.write(f"Wire: {LABELS[0]} {results[0]['wire']}, {LABELS[1]} {results[1]['wire']}\n\n")
        write_regions(out, results)
        out.write("\n")
        write_totals(out, results)
    else:
        write_report(out, results[0])
    if arguments.output:
        out.close()
    if arguments.json and not arguments.compare:
        with open(arguments.json, "w") as file:
            json.dump(results[0], file, indent=1)
            file.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
