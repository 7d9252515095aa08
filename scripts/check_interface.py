#!/usr/bin/env python3
"""Freeze a layout's chip interface (die area, pins, feed points) and compare a layout with it."""

import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import Counter
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

try:
    import tomllib
except ImportError:
    tomllib = None

SUPPLIES = ("VDD", "VSS")
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
              "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
COMMENT = re.compile(r"(^|\s)#.*")


class Unreadable(Exception):
    pass


def microns(value):
    text = f"{float(value):.3f}"
    if Fraction(text) != value:
        text = str(Decimal(value.numerator) / Decimal(value.denominator))
    return text


def point_text(point):
    return f"({microns(point[0])}, {microns(point[1])})"


def rect_text(rect):
    return f"{point_text(rect[:2])} {point_text(rect[2:])}"


# DEF reading

def def_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        for number, line in enumerate(file, 1):
            if "#" in line:
                line = COMMENT.sub("", line)
            tokens = line.split()
            if ";" in tokens[:-1]:
                raise Unreadable(f"line {number}: more than one statement on a line")
            yield number, tokens


def statements(lines):
    """Whole statements, each with the number of its first line."""
    tokens, start = [], 0
    for number, line in lines:
        if not line:
            continue
        if not tokens:
            start = number
        tokens += line
        if tokens[-1] == ";" or (tokens[0] == "END" and len(tokens) == 2):
            yield start, tokens
            tokens = []
    if tokens:
        raise Unreadable(f"line {start}: statement not ended before the end of the file")


def number_of(token, where):
    if not re.fullmatch(r"-?\d+", token):
        raise Unreadable(f"{where}: '{token}' is not a whole number of DEF units")
    return int(token)


def points_of(tokens, where):
    if len(tokens) % 4 or not tokens:
        raise Unreadable(f"{where}: expected points ( x y )")
    points = []
    for index in range(0, len(tokens), 4):
        opening, x, y, closing = tokens[index:index + 4]
        if opening != "(" or closing != ")":
            raise Unreadable(f"{where}: expected ( x y ), found {' '.join(tokens[index:index + 4])}")
        points.append((number_of(x, where), number_of(y, where)))
    return points


def parse_pin(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"{where}: not a pin statement: {' '.join(tokens[:6])}")
    name = tokens[1]
    where = f"{where}: pin {name}"
    groups = []
    for token in tokens[2:-1]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise Unreadable(f"{where}: '{token}' outside a '+' item")
        else:
            groups[-1].append(token)

    pin = {"direction": None, "use": None, "ports": []}
    for group in groups:
        keyword = group[0] if group else ""
        if (keyword == "NET" and len(group) == 2) or (keyword == "SPECIAL" and len(group) == 1):
            continue
        if keyword == "DIRECTION" and len(group) == 2 and group[1] in DIRECTIONS:
            pin["direction"] = group[1]
        elif keyword == "USE" and len(group) == 2 and group[1] in USES:
            pin["use"] = group[1]
        elif keyword == "PORT" and len(group) == 1:
            pin["ports"].append({"shapes": [], "place": None})
        elif keyword == "LAYER" and len(group) == 10:
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            (x1, y1), (x2, y2) = points_of(group[2:], where)
            pin["ports"][-1]["shapes"].append([group[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)])
        elif keyword in PLACEMENTS and len(group) == 6 and group[5] in ORIENTS:
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            if pin["ports"][-1]["place"] is not None:
                raise Unreadable(f"{where}: a port placed twice")
            (x, y), = points_of(group[1:5], where)
            pin["ports"][-1]["place"] = [x, y, group[5]]
        else:
            raise Unreadable(f"{where}: unsupported item '+ {' '.join(group)}'")
    for port in pin["ports"]:
        port["shapes"].sort()
    return name, pin


def read_def(path):
    """Design name, units, die area and pins of a DEF, reading up to the end of its PINS."""
    layout = {"design": None, "units": None, "die_area": None, "pins": None}
    lines = def_lines(path)
    section = None
    stated_pins = None
    for number, tokens in statements(lines):
        where = f"line {number}"
        keyword = tokens[0]
        if section == "PINS":
            if tokens == ["END", "PINS"]:
                section = None
                if len(layout["pins"]) != stated_pins:
                    raise Unreadable(f"PINS says {stated_pins} but {len(layout['pins'])} were read")
                if None not in (layout["design"], layout["units"], layout["die_area"]):
                    break
                continue
            name, pin = parse_pin(tokens, where)
            if name in layout["pins"]:
                raise Unreadable(f"{where}: pin {name} given twice")
            layout["pins"][name] = pin
        elif section:
            if tokens == ["END", section]:
                section = None
        elif keyword == "PINS":
            if len(tokens) != 3 or tokens[2] != ";" or layout["pins"] is not None:
                raise Unreadable(f"{where}: unexpected {' '.join(tokens)}")
            stated_pins = number_of(tokens[1], where)
            layout["pins"] = {}
            section = "PINS"
        elif keyword in SECTIONS:
            section = keyword
        elif tokens == ["END", "DESIGN"]:
            break
        elif keyword not in STATEMENTS:
            raise Unreadable(f"{where}: unknown statement {keyword}")
        elif keyword == "DESIGN":
            if len(tokens) != 3:
                raise Unreadable(f"{where}: unexpected {' '.join(tokens)}")
            layout["design"] = tokens[1]
        elif keyword == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5:
                raise Unreadable(f"{where}: unexpected {' '.join(tokens)}")
            layout["units"] = number_of(tokens[3], where)
        elif keyword == "DIEAREA":
            if layout["die_area"] is not None:
                raise Unreadable(f"{where}: a second DIEAREA")
            layout["die_area"] = points_of(tokens[1:-1], where)
    else:
        if section:
            raise Unreadable(f"no END {section} before the end of the file")
    for field, text in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die_area", "DIEAREA"),
                        ("pins", "PINS section")):
        if layout[field] is None:
            raise Unreadable(f"no {text}")
    if layout["units"] <= 0:
        raise Unreadable(f"UNITS DISTANCE MICRONS {layout['units']}")
    if not layout["pins"]:
        raise Unreadable("no pins")
    return layout


def in_microns(layout):
    """The layout with every coordinate as an exact Fraction of a micron."""
    units = layout["units"]

    def scale(values):
        return [Fraction(value, units) if isinstance(value, int) else value for value in values]

    pins = {}
    for name, pin in layout["pins"].items():
        ports = []
        for port in pin["ports"]:
            shapes = sorted([shape[0]] + scale(shape[1:]) for shape in port["shapes"])
            place = scale(port["place"]) if port["place"] else None
            ports.append({"shapes": shapes, "place": place})
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "ports": ports}
    return {"design": layout["design"], "die_area": [tuple(scale(point)) for point in layout["die_area"]],
            "pins": pins}


# Feed points

def feed_entries(points, path):
    if not isinstance(points, dict):
        raise Unreadable(f"{path}: no feed points by supply")
    result = []
    for net in SUPPLIES:
        entries = points.get(net)
        if not isinstance(entries, list) or not entries:
            raise Unreadable(f"{path}: no {net} feed points")
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool)
                               for value in entry[1:])):
                raise Unreadable(f"{path}: {net} feed point {entry} is not [layer, x, y]")
            result.append((net, entry[0], Decimal(repr(entry[1])), Decimal(repr(entry[2]))))
    return result


def read_feed_points(path):
    """feed_points.json of the power grid stage."""
    try:
        points = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from error
    return feed_entries(points, path)


def read_power_sources(path):
    """[power.sources] of a sign-off file written by scripts/power_sources.py."""
    if tomllib is None:
        raise Unreadable(f"{path}: this Python has no tomllib (3.11 or later is needed)")
    try:
        document = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}") from error
    power = document.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict):
        raise Unreadable(f"{path}: no [power.sources] table")
    return feed_entries(sources, path)


def decimal_text(value):
    return f"{value:.3f}" if value == round(value, 3) else str(value)


def feed_text(entry, net=True):
    name, layer, x, y = entry
    return f"{name + ' ' if net else ''}{layer} ({decimal_text(x)}, {decimal_text(y)})"


def feed_differences(reference, found, path):
    lines = []
    missing = Counter(reference) - Counter(found)
    added = Counter(found) - Counter(reference)
    for net in SUPPLIES:
        gone = sorted(entry for entry in missing.elements() if entry[0] == net)
        new = sorted(entry for entry in added.elements() if entry[0] == net)
        if gone and len(gone) == len(new):
            for before, after in zip(gone, new):
                lines.append(f"feed point moved: {feed_text(before)} to {feed_text(after, net=False)} um in {path}")
            continue
        lines += [f"feed point missing: {feed_text(entry)} um in {path}" for entry in gone]
        lines += [f"feed point added: {feed_text(entry)} um in {path}" for entry in new]
    return lines


def read_feeds(arguments):
    feeds = []
    for path in arguments.feed_points:
        feeds.append((path, read_feed_points(path)))
    for path in arguments.power_sources:
        feeds.append((path, read_power_sources(path)))
    if not feeds:
        raise Unreadable("no feed points given (--feed-points or --power-sources)")
    return feeds


# Reference file

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_reference(path, source, inputs, layout, feeds):
    head = {
        "generated": f"by scripts/check_interface.py write from {source}; do not edit",
        "inputs": [{"file": str(name), "sha256": sha256(name)} for name in inputs],
        "design": layout["design"],
        "units_per_micron": layout["units"],
        "die_area": layout["die_area"],
    }
    lines = ["{"]
    lines += [f"  {json.dumps(key)}: {json.dumps(value)}," for key, value in head.items()]
    lines.append('  "pins": {')
    pins = [f"    {json.dumps(name)}: {json.dumps(layout['pins'][name])}" for name in sorted(layout["pins"])]
    lines.append(",\n".join(pins))
    lines.append("  },")
    lines.append('  "feed_points": {')
    nets = []
    for net in SUPPLIES:
        entries = ", ".join(f'["{layer}", {decimal_text(x)}, {decimal_text(y)}]' for name, layer, x, y in feeds
                            if name == net)
        nets.append(f'    "{net}": [{entries}]')
    lines.append(",\n".join(nets))
    lines.append("  }")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_reference(path):
    try:
        reference = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}") from error
    if not isinstance(reference, dict) or not str(reference.get("generated", "")).startswith(
            "by scripts/check_interface.py"):
        raise Unreadable(f"{path}: not a reference written by scripts/check_interface.py")
    try:
        layout = {key: reference[key] for key in ("design", "die_area", "pins")}
        layout["units"] = reference["units_per_micron"]
        if not isinstance(layout["units"], int) or layout["units"] <= 0 or not layout["pins"]:
            raise ValueError("no units or no pins")
        layout["die_area"] = [tuple(point) for point in layout["die_area"]]
        if len(layout["die_area"]) < 2 or not all(len(point) == 2 and all(type(value) is int for value in point)
                                                  for point in layout["die_area"]):
            raise ValueError("die area is not a list of points")
        for name, pin in layout["pins"].items():
            if not pin["ports"]:
                raise ValueError(f"pin {name} has no port")
            for port in pin["ports"]:
                shapes_valid = all(len(shape) == 5 and isinstance(shape[0], str)
                                   and all(type(value) is int for value in shape[1:]) for shape in port["shapes"])
                place = port["place"]
                if not port["shapes"] or not shapes_valid or not (
                        isinstance(place, list) and len(place) == 3 and place[2] in ORIENTS
                        and all(type(value) is int for value in place[:2])):
                    raise ValueError(f"pin {name} has a port without shapes or place")
        result = in_microns(layout)
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise Unreadable(f"{path}: malformed reference ({error})") from error
    return result, feed_entries(reference.get("feed_points"), path)


# Comparison

def place_text(port):
    if port["place"] is None:
        return "unplaced"
    layers = ", ".join(sorted({shape[0] for shape in port["shapes"]})) or "no shape"
    return f"{layers} at {point_text(port['place'])} um"


def port_differences(label, before, after):
    lines = []
    if after["place"] is None:
        return [f"pin moved: {label} from {point_text(before['place'])} um to unplaced"]
    if before["place"][:2] != after["place"][:2]:
        lines.append(f"pin moved: {label} from {point_text(before['place'])} to {point_text(after['place'])} um")
    if before["place"][2] != after["place"][2]:
        lines.append(f"pin orientation changed: {label} from {before['place'][2]} to {after['place'][2]}")

    layers_before = sorted({shape[0] for shape in before["shapes"]})
    layers_after = sorted({shape[0] for shape in after["shapes"]})
    if layers_before != layers_after:
        lines.append(f"pin layer changed: {label} from {', '.join(layers_before)} to "
                     f"{', '.join(layers_after) or 'no shape'}")
    rects_before = Counter(tuple(shape[1:]) for shape in before["shapes"])
    rects_after = Counter(tuple(shape[1:]) for shape in after["shapes"])
    if rects_before != rects_after:
        gone = sorted((rects_before - rects_after).elements())
        new = sorted((rects_after - rects_before).elements())
        if len(gone) == len(new) == 1:
            lines.append(f"pin shape changed: {label} from {rect_text(gone[0])} to {rect_text(new[0])} um"
                         " about its place")
        else:
            listed = [f"{len(before['shapes'])} rectangles, now {len(after['shapes'])}"]
            for word, rects in (("lost", gone), ("gained", new)):
                if rects:
                    more = " ..." if len(rects) > 3 else ""
                    listed.append(f"{word} {', '.join(rect_text(rect) for rect in rects[:3])}{more}")
            lines.append(f"pin shape changed: {label}, {'; '.join(listed)} um about its place")
    elif layers_before == layers_after and sorted(before["shapes"]) != sorted(after["shapes"]):
        lines.append(f"pin layer changed: {label}, rectangles moved between {', '.join(layers_before)}")
    return lines


def layout_differences(reference, layout):
    lines = []
    if reference["design"] != layout["design"]:
        lines.append(f"design name changed: from {reference['design']} to {layout['design']}")
    if reference["die_area"] != layout["die_area"]:
        lines.append(f"die area changed: from {' '.join(map(point_text, reference['die_area']))} to "
                     f"{' '.join(map(point_text, layout['die_area']))} um")

    for name in sorted(set(reference["pins"]) | set(layout["pins"])):
        before, after = reference["pins"].get(name), layout["pins"].get(name)
        if after is None:
            lines.append(f"pin missing: {name} ({before['direction']}, {place_text(before['ports'][0])})")
            continue
        if before is None:
            ports = after["ports"]
            lines.append(f"pin added: {name} ({after['direction']}, {place_text(ports[0]) if ports else 'no port'})")
            continue
        for field in ("direction", "use"):
            if before[field] != after[field]:
                lines.append(f"pin {field} changed: {name} from {before[field]} to {after[field]}")
        if len(before["ports"]) != len(after["ports"]):
            lines.append(f"pin ports changed: {name} has {len(after['ports'])} ports, not {len(before['ports'])}")
            continue
        for index, (port_before, port_after) in enumerate(zip(before["ports"], after["ports"]), 1):
            label = name if len(before["ports"]) == 1 else f"{name} port {index}"
            lines += port_differences(label, port_before, port_after)
    return lines


# Modes

def write_mode(arguments):
    layout = read_def(arguments.def_file)
    for name, pin in layout["pins"].items():
        if not pin["ports"] or any(not port["shapes"] or port["place"] is None for port in pin["ports"]):
            raise Unreadable(f"{arguments.def_file}: pin {name} has a port without shapes or place")
    feeds = read_feeds(arguments)
    points = feeds[0][1]
    disagreements = []
    for other, other_points in feeds[1:]:
        disagreements += feed_differences(points, other_points, other)
    if disagreements:
        print("\n".join(disagreements))
        print(f"FAIL: the feed points of {', '.join(str(path) for path, _ in feeds)} differ; no reference written")
        return 1
    inputs = [arguments.def_file] + [path for path, _ in feeds]
    write_reference(arguments.out, arguments.source, inputs, layout, points)
    supply = {net: sum(entry[0] == net for entry in points) for net in SUPPLIES}
    print(f"wrote {arguments.out}: die area {' '.join(map(point_text, in_microns(layout)['die_area']))} um, "
          f"{len(layout['pins'])} pins, {supply['VDD']} VDD and {supply['VSS']} VSS feed points")
    return 0


def compare_mode(arguments):
    if not arguments.reference.is_file():
        raise Unreadable(f"no interface reference {arguments.reference} for this layout")
    reference, reference_feeds = read_reference(arguments.reference)
    layout = in_microns(read_def(arguments.def_file))
    feeds = read_feeds(arguments)
    lines = layout_differences(reference, layout)
    for path, points in feeds:
        lines += feed_differences(reference_feeds, points, path)
    for line in lines:
        print(line)
    if lines:
        print(f"FAIL: {len(lines)} difference{'s' if len(lines) > 1 else ''} from {arguments.reference}")
        return 1
    print(f"PASS: {arguments.def_file} and {', '.join(str(path) for path, _ in feeds)} match {arguments.reference}"
          f" (die area, {len(layout['pins'])} pins, {len(reference_feeds)} feed points)")
    return 0


def pins_mode(arguments):
    """Signal pins of the reference as the floorplan places them: name, layer, box in DEF units."""
    read_reference(arguments.reference)
    reference = json.loads(arguments.reference.read_text())
    for name in sorted(reference["pins"]):
        pin = reference["pins"][name]
        if pin.get("use", "SIGNAL") != "SIGNAL":
            continue
        for port in pin["ports"]:
            x, y, orient = port["place"]
            if orient != "N":
                raise Unreadable(f"pin {name}: orientation {orient}, only N is placed")
            for layer, x0, y0, x1, y1 in port["shapes"]:
                print(name, layer, x + x0, y + y0, x + x1, y + y1)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit 0 on a match, 1 on any difference,"
                                     " 2 when an input can't be read.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the reference from a layout")
    write.add_argument("--source", required=True, help="what the layout is, for the reference's first field")
    write.add_argument("--out", type=Path, required=True, help="reference file to write")
    compare = modes.add_parser("compare", help="compare a layout with the reference")
    compare.add_argument("--reference", type=Path, required=True)
    for mode in (write, compare):
        mode.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF (.gz too)")
        mode.add_argument("--feed-points", type=Path, action="append", default=[],
                          help="feed_points.json of the power grid stage")
        mode.add_argument("--power-sources", type=Path, action="append", default=[],
                          help="sign-off feed points written by scripts/power_sources.py")
    pins = modes.add_parser("pins", help="list the reference's signal pins for the floorplan")
    pins.add_argument("--reference", type=Path, required=True)
    arguments = parser.parse_args(argv)
    if arguments.mode == "pins":
        try:
            return pins_mode(arguments)
        except (OSError, Unreadable) as error:
            print(f"error: {error}", file=sys.stderr)
            return 2

    try:
        return write_mode(arguments) if arguments.mode == "write" else compare_mode(arguments)
    except (OSError, UnicodeDecodeError, EOFError, Unreadable) as error:
        print(f"error: {error}", file=sys.stderr)
        print("FAIL: the interface check could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
