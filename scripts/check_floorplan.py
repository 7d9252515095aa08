#!/usr/bin/env python3
"""Check the floorplan, pins, scan chains and clock-gate test enables of a placed ffe layout against the layout settings."""

import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

try:
    import tomllib
except ModuleNotFoundError:
    tomllib = None

MACRO_COUNT = {"fakeram_256x128": 16, "fakeram_256x64": 4, "fakeregfile_64x64": 4}
BANK_EDGE = {0: "north", 1: "south"}
ALLOWED_ORIENTATIONS = {"N", "FN"}
# The kit's macros have their signal pins on the west edge
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
TOP_METAL = 7
STRAP_LAYER = "M7"
SUPPLIES = ("VDD", "VSS")


class Unreadable(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_settings(path):
    """Plain 'set name value' lines of flow/settings.tcl, with [expr {a / b}] worked out."""
    values = {}
    with open_text(path) as file:
        for line in file:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            arithmetic = re.fullmatch(r"\[expr \{([\d.\s/*+-]+)\}\]", value)
            if arithmetic:
                value = eval(arithmetic.group(1), {"__builtins__": {}})
            elif value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            values[name] = value
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise Unreadable(f"settings lack {name}")
    try:
        return kind(settings[name])
    except ValueError as error:
        raise Unreadable(f"setting {name}: {error}") from error


def lef_sizes(platform):
    sizes = {}
    for lef in sorted((platform / "lef").glob("*.lef")):
        name = None
        with open(lef) as file:
            for line in file:
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise Unreadable(f"no cell sizes under {platform / 'lef'}")
    return sizes


def plain(name):
    return name.replace("\\", "")


def read_straps(path, text, unit):
    """Path segments on the strap layer of each special net, as (x, y low, y high) in nm; None without
    a SPECIALNETS section."""
    match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not match:
        return None
    straps = {}
    for record in re.split(r";\s*\n", match.group(1)):
        record = " ".join(record.split())
        if not record.startswith("- "):
            continue
        net = plain(record.split()[1])
        straps.setdefault(net, [])
        if re.search(rf"\+ (?:RECT|POLYGON) {STRAP_LAYER} ", record):
            raise Unreadable(f"{path}: {net} has {STRAP_LAYER} shapes other than paths")
        for statement in re.split(r" \+ (?:ROUTED|FIXED|COVER|SHIELD \S+) | NEW ", record)[1:]:
            if statement.split()[:1] != [STRAP_LAYER]:
                continue
            statement = re.sub(r" \+ (?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|FIXEDBUMP|PROPERTY)\b.*", "", statement)
            wire = re.fullmatch(r"\S+ \d+(?: \+ (?:SHAPE|STYLE|MASK) \S+)*((?: \( \S+ \S+(?: -?\d+)? \))+)( \S+)?",
                                statement)
            if not wire:
                raise Unreadable(f"{path}: cannot read the {net} wiring '{statement[:80]}'")
            # A lone point with a via name is a via, not a wire
            points = re.findall(r"\( (\S+) (\S+)", wire.group(1))
            x = y = None
            corners = []
            for point_x, point_y in points:
                try:
                    x = x if point_x == "*" else int(point_x)
                    y = y if point_y == "*" else int(point_y)
                except ValueError as error:
                    raise Unreadable(f"{path}: {net} wiring point ( {point_x} {point_y} )") from error
                if x is None or y is None:
                    raise Unreadable(f"{path}: {net} wiring starts with *")
                corners.append((round(x * 1000 / unit), round(y * 1000 / unit)))
            for (x_a, y_a), (x_b, y_b) in zip(corners, corners[1:]):
                if x_a == x_b:
                    straps[net].append((x_a, min(y_a, y_b), max(y_a, y_b)))
                elif y_a != y_b:
                    raise Unreadable(f"{path}: {net} has a diagonal {STRAP_LAYER} wire")
    return straps


def read_def(path, row_height):
    """DIEAREA, ROWs, COMPONENTS, PINS, NETS and the straps of the special nets of a DEF, in microns
    (straps in nm)."""
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "layers": set()}
    with open_text(path) as file:
        text = file.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    unit = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(value) / unit for value in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design["rows"].append((x / unit, y / unit, (x + count * step) / unit, y / unit + row_height))
    for match in re.finditer(r"^TRACKS \S+ -?\d+ DO \d+ STEP \d+ LAYER (.+?) ;", text, re.M):
        design["layers"].update(match.group(1).split())
    design["straps"] = read_straps(path, text, unit)

    for section in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no {section} section")
        for record in re.split(r";\s*\n", match.group(1)):
            record = " ".join(record.split())
            if not record.startswith("- "):
                continue
            if section == "COMPONENTS":
                parts = record.split()
                name, cell = plain(parts[1]), parts[2]
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
                halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", record)
                design["components"][name] = {
                    "cell": cell,
                    "place": (int(place.group(1)) / unit, int(place.group(2)) / unit, place.group(3)) if place else None,
                    "halo": tuple(int(value) / unit for value in halo.groups()) if halo else None,
                }
            elif section == "PINS":
                name = plain(record.split()[1])
                layers = re.findall(r"\+ LAYER (\S+)", record)
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", record)
                design["pins"][name] = {
                    "layers": layers,
                    "place": (int(place.group(1)) / unit, int(place.group(2)) / unit) if place else None,
                    "special": "+ SPECIAL" in record,
                }
                design["layers"].update(layers)
            else:
                name = plain(record.split()[1])
                design["nets"][name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record)]
    if not design["rows"]:
        raise Unreadable(f"{path}: no ROWs")
    return design


def core_of(design):
    rows = design["rows"]
    return tuple(round(value, 4) for value in (min(row[0] for row in rows), min(row[1] for row in rows),
                                               max(row[2] for row in rows), max(row[3] for row in rows)))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes):
    x, y, orientation = component["place"]
    width, height = sizes[component["cell"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    # Rounded to 0.1 nm: a sum such as 259.588 + 8.36 otherwise lands past the core edge
    return tuple(round(value, 4) for value in (x, y, x + width, y + height))


def bank_of(name):
    match = re.search(r"bank\D{0,3}(\d+)", name)
    return int(match.group(1)) if match else None


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


class Checks:
    def __init__(self):
        self.passed = 0
        self.failures = []

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def check_floorplan(checks, settings, floorplan, sizes):
    die = floorplan["die"]
    core = core_of(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for name, component in floorplan["components"].items():
        if component["cell"] not in sizes:
            raise Unreadable(f"no LEF size for {component['cell']} ({name})")
        width, height = sizes[component["cell"]]
        if component["cell"] in MACRO_COUNT:
            macros += width * height
        elif not component["cell"].startswith("TAPCELL"):
            cells += width * height
    # The outline was sized at RTL freeze for the plan's utilization, and a later netlist
    # may fill it less (Release 1.2 lost the enables' hold multiplexers) but not past the stop
    limit = setting(settings, "core_utilization_max", float)
    utilization = (cells + macros) / core_area
    checks.expect(utilization <= limit,
                  f"utilization at the floorplan is {utilization:.2%}, over the stop of {limit:.0%}")
    # The outline fixed at RTL freeze: the core's size and the die's margins
    width = setting(settings, "core_width", float)
    height = setting(settings, "core_height", float)
    margin_x = setting(settings, "core_margin_x", float)
    margin_y = setting(settings, "core_margin_y", float)
    fixed_core = (margin_x, margin_y, margin_x + width, margin_y + height)
    fixed_die = (0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y)
    for label, box, fixed in (("core", core, fixed_core), ("die", die, fixed_die)):
        checks.expect(all(abs(a - b) < 0.0005 for a, b in zip(box, fixed)),
                      f"{label} is {box}, not the fixed outline {fixed}")
    aspect = setting(settings, "core_aspect", float)
    for label, box in (("die", die), ("core", core)):
        ratio = (box[2] - box[0]) / (box[3] - box[1])
        checks.expect(abs(ratio / aspect - 1) <= 0.01, f"{label} aspect is {ratio:.4f}, not {aspect:.4f}")


def check_macros(checks, settings, placed, sizes):
    core = core_of(placed)
    macros = {name: component for name, component in placed["components"].items()
              if component["cell"] in MACRO_COUNT}
    for cell, count in MACRO_COUNT.items():
        found = sum(1 for component in macros.values() if component["cell"] == cell)
        checks.expect(found == count, f"{found} {cell} placed, not {count}")
    boxes = {}
    for name, component in macros.items():
        if component["place"] is None:
            checks.expect(False, f"macro {name} is not placed")
            continue
        orientation = component["place"][2]
        checks.expect(orientation in ALLOWED_ORIENTATIONS,
                      f"macro {name} has orientation {orientation}, not N or FN")
        box = box_of(component, sizes)
        boxes[name] = box
        touching = {
            "west": abs(box[0] - core[0]) < 0.0005,
            "south": abs(box[1] - core[1]) < 0.0005,
            "east": abs(box[2] - core[2]) < 0.0005,
            "north": abs(box[3] - core[3]) < 0.0005,
        }
        # Vector macros and export buffers touch their edge, state macros stand in the band
        if component["cell"] == "fakeregfile_64x64":
            checks.expect(touching["east"], f"macro {name} is not flush with the core's east edge")
        else:
            edge = BANK_EDGE.get(bank_of(name))
            band = sizes["fakeram_256x128"][1]
            # The state column reaches past the band by the gap between its macros
            if component["cell"] == "fakeram_256x64":
                band += setting(settings, "state_gap", float)
            in_band = {"north": box[1] >= core[3] - band - 0.0005, "south": box[3] <= core[1] + band + 0.0005}
            placed_well = edge is not None and (
                in_band[edge] if component["cell"] == "fakeram_256x64" else touching[edge])
            checks.expect(placed_well, f"macro {name} is not flush in the {edge or 'north or south'} band")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        checks.expect(inside, f"macro {name} leaves the core")

    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            checks.expect(not overlap(boxes[name], boxes[other]), f"macros {name} and {other} overlap")

    halo_setting = setting(settings, "macro_halo", float)
    keep_outs = []
    for name, box in boxes.items():
        halo = macros[name]["halo"]
        checks.expect(halo is not None and min(halo) >= halo_setting - 0.0005,
                      f"macro {name} has keep-out {halo}, not {halo_setting} um")
        if halo:
            left, bottom, right, top = halo
            keep_outs.append((name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    intruders = []
    for name, component in placed["components"].items():
        if component["cell"] in MACRO_COUNT or component["place"] is None:
            continue
        box = box_of(component, sizes)
        for macro, keep_out in keep_outs:
            if overlap(box, keep_out):
                intruders.append(f"{name} in the keep-out of {macro}")
    checks.expect(not intruders, f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")


def check_plan(checks, settings, placed, sizes):
    """Bands of two banks: stacked state macros, facing vector pairs, pins facing open room,
    the export buffer stack on the east edge, and pins only in the gaps of the bands."""
    core = core_of(placed)
    channel = setting(settings, "pin_channel", float)
    pitch = setting(settings, "buffer_pitch", float)
    state_gap = setting(settings, "state_gap", float)
    halo = setting(settings, "macro_halo", float)
    stack_offset = setting(settings, "stack_offset", float)
    room_min = setting(settings, "band_room_min", float)
    macros = {name: component for name, component in placed["components"].items()
              if component["cell"] in MACRO_COUNT and component["place"]}
    boxes = {name: box_of(component, sizes) for name, component in macros.items()}
    orientation = {name: component["place"][2] for name, component in macros.items()}
    legal = {name for name in macros if orientation[name] in ALLOWED_ORIENTATIONS}

    def of(cell, bank=None):
        return sorted((name for name, component in macros.items()
                       if component["cell"] == cell and (bank is None or bank_of(name) == bank)),
                      key=lambda name: (boxes[name][0], boxes[name][1]))

    for bank in BANK_EDGE:
        states = of("fakeram_256x64", bank)
        if len(states) == 2:
            low, high = sorted(states, key=lambda name: boxes[name][1])
            checks.expect(abs(boxes[low][0] - boxes[high][0]) < 0.0005
                          and abs(boxes[high][1] - boxes[low][3] - state_gap) < 0.0005,
                          f"the state macros of bank {bank} do not form one column {state_gap} um apart")
        else:
            checks.expect(False, f"bank {bank} has {len(states)} state macros, not 2")

        vectors = of("fakeram_256x128", bank)
        checks.expect(len(vectors) == 8, f"bank {bank} has {len(vectors)} vector macros, not 8")
        for west, east in zip(vectors[0::2], vectors[1::2]):
            if west not in legal or east not in legal:
                continue
            facing = (orientation[west], orientation[east]) == ("FN", "N")
            gap = boxes[east][0] - boxes[west][2]
            checks.expect(facing and abs(gap - channel) < 0.0005,
                          f"vector macros {west} ({orientation[west]}) and {east} ({orientation[east]}) "
                          f"do not face each other across {channel} um")

    # Room in front of each macro's pins, up to the next macro or the core edge
    for name in sorted(legal):
        box = boxes[name]
        side = PIN_SIDE[orientation[name]]
        room = box[0] - core[0] if side == "west" else core[2] - box[2]
        for other, other_box in boxes.items():
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            if side == "west" and other_box[2] <= box[0]:
                room = min(room, box[0] - other_box[2])
            if side == "east" and other_box[0] >= box[2]:
                room = min(room, other_box[0] - box[2])
        checks.expect(room >= channel - 0.0005,
                      f"macro {name} has {room:.3f} um in front of its {side} pins, under {channel}")

    # The stack stands stack_offset up the east edge
    stack = sorted(of("fakeregfile_64x64"), key=lambda name: boxes[name][1])
    for index, name in enumerate(stack):
        expected = core[1] + stack_offset + index * pitch
        checks.expect(abs(boxes[name][1] - expected) < 0.0005 and abs(boxes[name][2] - core[2]) < 0.0005,
                      f"export buffer {name} is not flush with the core's east edge at y = {expected:.3f} "
                      f"(stack_offset {stack_offset} um, buffer_pitch {pitch} um)")

    # Room in front of the stack's west pins, outside the halos, up to the nearest macro beside the
    # stack or the core's west edge
    if stack:
        west = min(boxes[name][0] for name in stack)
        low = min(boxes[name][1] for name in stack) - halo
        high = max(boxes[name][3] for name in stack) + halo
        room, bound = west - halo - core[0], "the core's west edge"
        for name, box in boxes.items():
            if name in stack or box[2] > west or box[1] - halo >= high or box[3] + halo <= low:
                continue
            if west - halo - (box[2] + halo) < room:
                room, bound = west - halo - (box[2] + halo), name
        checks.expect(room >= room_min - 0.0005,
                      f"the export buffer stack has {room:.3f} um of room in front of its west pins "
                      f"up to {bound}, under band_room_min {room_min} um")

    # Signal pins of the north, south and east edges lie clear of the macros along that edge
    blocked = {"north": [], "south": [], "east": []}
    for name, box in boxes.items():
        if abs(box[3] - core[3]) < 0.0005:
            blocked["north"].append((box[0] - halo, box[2] + halo))
        if abs(box[1] - core[1]) < 0.0005:
            blocked["south"].append((box[0] - halo, box[2] + halo))
        if abs(box[2] - core[2]) < 0.0005:
            blocked["east"].append((box[1] - halo, box[3] + halo))
    die = placed["die"]
    for name, pin in sorted(placed["pins"].items()):
        if pin["special"] or pin["place"] is None:
            continue
        x, y = pin["place"]
        edge = ("east" if abs(x - die[2]) < 0.5 else "south" if abs(y - die[1]) < 0.5 else
                "north" if abs(y - die[3]) < 0.5 else None)
        if edge is None:
            continue
        where = y if edge == "east" else x
        checks.expect(not any(low < where < high for low, high in blocked[edge]),
                      f"pin {name} on the {edge} edge faces a macro, not a gap of the band")


def feed_grid(settings, core):
    """Feed points of each supply inside the core, in nm: columns at the net's offset from the core's
    west edge and every feed pitch east of it, points on them every feed pitch up from its south edge."""
    pitch = round(setting(settings, "feed_pitch", float) * 1000)
    if pitch <= 0:
        raise Unreadable(f"feed_pitch is {pitch / 1000} um")
    x0, y0, x1, y1 = (round(value * 1000) for value in core)
    grid = {}
    for net in SUPPLIES:
        offset = round(setting(settings, f"feed_offset_{net.lower()}", float) * 1000)
        grid[net] = [(x, y) for x in range(x0 + offset, x1, pitch) if x >= x0 for y in range(y0, y1 + 1, pitch)]
    return grid, pitch


def read_power_sources(path):
    """[power.sources] of a sign-off file: each supply's points as ("M7", x, y) in nm."""
    with open_text(path) as file:
        text = file.read()
    if tomllib:
        try:
            power = tomllib.loads(text).get("power")
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{path}: {error}") from error
        sources = power.get("sources") if isinstance(power, dict) else None
    else:
        sources = read_sources_table(path, text)
    if not isinstance(sources, dict):
        raise Unreadable(f"{path}: no [power.sources] table")
    points = {}
    for net in SUPPLIES:
        entries = sources.get(net)
        if not isinstance(entries, list) or not entries:
            raise Unreadable(f"{path}: no {net} points in [power.sources]")
        points[net] = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                raise Unreadable(f"{path}: {net} point {entry} is not [layer, x, y]")
            points[net].append((entry[0], round(entry[1] * 1000), round(entry[2] * 1000)))
    return points


def read_sources_table(path, text):
    """[power.sources] by hand, for a Python without tomllib: NET = [["M7", x, y], ...] lines."""
    sources = None
    table = None
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        header = re.fullmatch(r"\[\s*([\w.\s]+?)\s*\]", line)
        if header:
            table = re.sub(r"\s", "", header.group(1))
            if table == "power.sources":
                sources = {}
            continue
        if table != "power.sources":
            continue
        assignment = re.fullmatch(r"(\w+)\s*=\s*\[(.*)\]", line)
        if not assignment:
            raise Unreadable(f"{path}: cannot read '{line[:80]}' in [power.sources]")
        body = assignment.group(2).strip()
        entries = re.findall(r"\[\s*\"([^\"]*)\"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]", body)
        if re.sub(r"\[[^\[\]]*\]|[\s,]", "", body) or len(entries) != body.count("["):
            raise Unreadable(f"{path}: cannot read the {assignment.group(1)} points in [power.sources]")
        sources[assignment.group(1)] = [[layer, float(x), float(y)] for layer, x, y in entries]
    return sources


def check_feeds(checks, settings, placed, sources_path):
    """Every feed point of the settings' grid on a strap of its own net, the straps on the grid on their
    own net's phase, and sign-off's power sources, when given, on exactly the grid."""
    core = core_of(placed)
    grid, pitch = feed_grid(settings, core)
    straps = placed["straps"] or {}
    y0, y1 = round(core[1] * 1000), round(core[3] * 1000)
    phase = {net: round(setting(settings, f"feed_offset_{net.lower()}", float) * 1000) % pitch for net in SUPPLIES}
    x0 = round(core[0] * 1000)
    for net in SUPPLIES:
        own = straps.get(net, [])
        if not own:
            checks.expect(False, f"the placed DEF has no {net} straps on {STRAP_LAYER}")
            continue
        unfed = [(x, y) for x, y in grid[net] if not any(x == centre and low <= y <= high for centre, low, high in own)]
        checks.expect(not unfed, f"{len(unfed)} of {len(grid[net])} {net} feed points lie on no {net} "
                      f"{STRAP_LAYER} strap, such as {', '.join(f'({x / 1000:.3f}, {y / 1000:.3f})' for x, y in unfed[:3])}")
        other = next(name for name in SUPPLIES if name != net)
        astray = sorted({centre for centre, low, high in own
                         if low <= y0 and high >= y1 and (centre - x0) % pitch == phase[other] != phase[net]})
        checks.expect(not astray, f"{net} {STRAP_LAYER} straps at x = "
                      f"{', '.join(f'{x / 1000:.3f}' for x in astray[:3])} stand on the {other} feed phase")

    if sources_path is None:
        return
    sources = read_power_sources(sources_path)
    for net in SUPPLIES:
        points = sources[net]
        wanted = {(STRAP_LAYER, x, y) for x, y in grid[net]}
        given = set(points)
        missing = sorted(wanted - given)
        extra = sorted(given - wanted)
        checks.expect(not missing and not extra and len(points) == len(given),
                      f"{sources_path}: {net} sources are not the feed grid: {len(missing)} of {len(wanted)} "
                      f"points missing{describe(missing)}, {len(extra)} extra{describe(extra)}, "
                      f"{len(points) - len(given)} repeated")


def describe(points):
    if not points:
        return ""
    return " (" + ", ".join(f"[{layer}, {x / 1000:.3f}, {y / 1000:.3f}]" for layer, x, y in points[:3]) + ")"


def expected_edge(port):
    if port.startswith("desc_"):
        return "north"
    if port.startswith("exp_"):
        return "east"
    if port in ("clk", "rst_n", "pclk") or port.startswith(("apb_", "scan_")):
        return "south"
    return None


def check_pins(checks, settings, placed):
    die = placed["die"]
    core = core_of(placed)
    vertical = setting(settings, "pin_layer_vertical")
    horizontal = setting(settings, "pin_layer_horizontal")
    clock_gap = setting(settings, "clock_gap", float)
    signal_pins = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    checks.expect(len(signal_pins) > 0, "the placed DEF has no signal pins")
    for name, pin in sorted(signal_pins.items()):
        edge = expected_edge(re.sub(r"\[\d+\]$", "", name))
        if edge is None:
            checks.expect(False, f"pin {name} is not a port of ffe")
            continue
        if pin["place"] is None:
            checks.expect(False, f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        actual = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else
                  "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
        layer = horizontal if edge in ("east", "west") else vertical
        checks.expect(actual == edge, f"pin {name} is on the {actual} edge, not {edge}")
        checks.expect(pin["layers"] == [layer], f"pin {name} is on {pin['layers']}, not {layer}")
        if name in ("clk", "rst_n"):
            checks.expect(x <= core[0] + clock_gap, f"pin {name} at x = {x} is not at the west end of the south edge")


def check_layers(checks, settings, placed):
    for name in ("signal_layer_max", "clock_layer_max"):
        layer = setting(settings, name)
        index = metal_index(layer)
        checks.expect(index is not None and index <= TOP_METAL, f"{name} is {layer}, above M{TOP_METAL}")
    high = sorted(layer for layer in placed["layers"]
                  if (metal_index(layer) or 0) > TOP_METAL or layer in ("Pad", "V7", "V8", "V9"))
    checks.expect(not high, f"the placed DEF uses layers above M{TOP_METAL}: {high}")


def check_chains(checks, settings, placed, chains_path):
    with open_text(chains_path) as file:
        try:
            chains = json.load(file)["chains"]
        except (ValueError, KeyError) as error:
            raise Unreadable(f"{chains_path}: {error}") from error
    clock_chains = setting(settings, "scan_chains_clk", int)
    pclk_index = setting(settings, "scan_chain_pclk_index", int)
    sync = re.compile(setting(settings, "sync_pattern"))
    by_index = {chain["index"]: chain for chain in chains}
    checks.expect(sorted(by_index) == list(range(clock_chains + 1)),
                  f"chains {sorted(by_index)}, not 0 to {clock_chains}")
    clock_lengths = []
    for index, chain in sorted(by_index.items()):
        clock = "pclk" if index == pclk_index else "clk"
        checks.expect(chain["clock"] == clock, f"chain {index} is on {chain['clock']}, not {clock}")
        checks.expect(chain["length"] == len(chain["cells"]) > 0, f"chain {index} length {chain['length']} is wrong")
        if clock == "clk":
            clock_lengths.append(chain["length"])
        for end in (chain["cells"][0], chain["cells"][-1]):
            checks.expect(not sync.search(end), f"chain {index} ends on synchronizer flop {end}")
    if clock_lengths:
        checks.expect(max(clock_lengths) - min(clock_lengths) <= 1,
                      f"clk chain lengths run from {min(clock_lengths)} to {max(clock_lengths)}")

    # Spare flops stand outside the chains: a metal-only change must be able
    # to take one without a new stitch
    spare = re.compile(setting(settings, "spare_pattern"))
    scan_flops = {name for name, component in placed["components"].items()
                  if component["cell"].startswith("SDFH") and not spare.search(name)}
    chained = [cell for chain in chains for cell in chain["cells"]]
    for index, chain in sorted(by_index.items()):
        spares = [cell for cell in chain["cells"] if spare.search(cell)]
        checks.expect(not spares, f"spare flop {', '.join(spares)} stands in chain {index}")
    checks.expect(len(chained) == len(set(chained)), "a flop stands in two chains")
    checks.expect(set(chained) == scan_flops,
                  f"{len(scan_flops - set(chained))} scan flops outside the chains, "
                  f"{len(set(chained) - scan_flops)} chain cells not scan flops")

    net_of = {}
    for net, terminals in placed["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    cells = {name: component["cell"] for name, component in placed["components"].items()}

    def reach(source, goal):
        """Inversions from source to goal through buffers and inverters, or None."""
        frontier = [(source, 0)]
        for _ in range(32):
            following = []
            for terminal, inversions in frontier:
                for load in placed["nets"].get(net_of.get(terminal), []):
                    if load == goal:
                        return inversions
                    inst, pin = load
                    cell = cells.get(inst, "")
                    if pin == "A" and re.match(r"(BUF|HB|INV)", cell):
                        following.append(((inst, "Y"), inversions + cell.startswith("INV")))
            if not following:
                return None
            frontier = following
        return None

    for index, chain in sorted(by_index.items()):
        previous = ("PIN", f"scan_in[{index}]")
        inversions = 0
        broken = None
        for cell in chain["cells"] + [None]:
            goal = ("PIN", f"scan_out[{index}]") if cell is None else (cell, "SI")
            added = reach(previous, goal)
            if added is None:
                broken = goal
                break
            inversions += added + (cell is not None)
            previous = (cell, "QN")
        checks.expect(broken is None, f"chain {index} is broken before {broken}")
        if broken is None:
            checks.expect(inversions % 2 == chain["out_inverted"],
                          f"chain {index} inverts {inversions} times, against its record")


def check_gates(checks, settings, layout, label):
    """Every clock gate but the spares takes its test enable from the scan enable tree."""
    port = setting(settings, "scan_enable_port")
    spare = re.compile(setting(settings, "spare_pattern"))
    cells = {name: component["cell"] for name, component in layout["components"].items()}
    net_of = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net

    # Nets of the tree: the port's net and those behind buffers and inverters on it, each
    # with its count of inversions
    tree = {}
    frontier = [(net_of.get(("PIN", port)), 0)]
    while frontier:
        net, inversions = frontier.pop()
        if net is None or net in tree:
            continue
        tree[net] = inversions
        for inst, pin in layout["nets"].get(net, []):
            cell = cells.get(inst, "")
            if pin == "A" and re.match(r"(BUF|HB|INV)", cell):
                frontier.append((net_of.get((inst, "Y")), inversions + cell.startswith("INV")))
    checks.expect(bool(tree), f"{label}: no net on the scan enable port {port}")

    gates = sorted(name for name, cell in cells.items() if cell.startswith("ICG") and not spare.search(name))
    checks.expect(bool(gates), f"{label}: no clock gate found")
    off_tree = [f"{name} ({net_of.get((name, 'SE'), 'unconnected')})" for name in gates
                if tree.get(net_of.get((name, "SE")), 1) % 2]
    checks.expect(not off_tree, f"{label}: {len(off_tree)} of {len(gates)} clock gates take their test enable "
                  f"from outside the {port} tree: {', '.join(off_tree[:5])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", action="append",
                        help="layout settings, and an outline's file after them, whose values take precedence "
                             "(default flow/settings.tcl)")
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the detailed placement stage")
    parser.add_argument("--chains", required=True, help="scan chain record of the stitch stage")
    parser.add_argument("--final", help="DEF of the final layout, whose clock gates are checked too")
    parser.add_argument("--power-sources", help="sign-off's power sources ([power.sources]), which must be "
                                                "the settings' feed grid")
    arguments = parser.parse_args()

    checks = Checks()
    try:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
        sizes = lef_sizes(platform)
        settings = {}
        for path in arguments.settings or ["flow/settings.tcl"]:
            settings.update(read_settings(path))
        row_height = setting(settings, "row_height", float)
        floorplan = read_def(arguments.floorplan, row_height)
        placed = read_def(arguments.placed, row_height)
        check_floorplan(checks, settings, floorplan, sizes)
        check_macros(checks, settings, placed, sizes)
        check_plan(checks, settings, placed, sizes)
        check_pins(checks, settings, placed)
        check_layers(checks, settings, placed)
        check_chains(checks, settings, placed, arguments.chains)
        check_gates(checks, settings, placed, "placed")
        check_feeds(checks, settings, placed, arguments.power_sources)
        if arguments.power_sources is None:
            print("note: the feed points are checked on the placed DEF only, since no --power-sources was given")
        if arguments.final:
            check_gates(checks, settings, read_def(arguments.final, row_height), "final")
    except (Unreadable, OSError, KeyError) as error:
        print(f"FAIL: cannot check: {error}")
        print(f"check_floorplan: {checks.passed} passed, {len(checks.failures) + 1} failed")
        return 1
    for failure in checks.failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {checks.passed} passed, {len(checks.failures)} failed")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
