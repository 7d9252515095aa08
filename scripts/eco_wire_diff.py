#!/usr/bin/env python3
"""Wires that a metal-only ECO changed, from the DEF before and after it.

Each net's routing is read as a set of segments and vias. The nets that the ECO touched
(given in its report) are listed with their wire length; every other net whose routing
differs counts as moved, with the length of wire it lost and gained. Clock nets are named
apart. Exits 1 if a DEF cannot be read or the two differ in their nets.
"""
import argparse
import gzip
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def parse_routing(text):
    """Segments and vias of one net's routing: a set of hashable items and their lengths."""
    items = {}
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\b", text)[1:]:
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        # properties such as + USE CLOCK may follow the last routing statement
        rest = piece[piece.index(layer) + len(layer):].split("+")[0]
        if "RECT" in rest:
            key = (layer, "rect", " ".join(rest.split()))
            items[key] = 0.0
            continue
        points = []
        last = None
        for x, y in POINT.findall(rest):
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
            last = (x, y)
            points.append((int(x), int(y)))
        tail = POINT.sub(" ", rest).split()
        vias = [word for word in tail if not word.startswith(("+", ";")) and not re.fullmatch(r"[-\d]+", word)
                and word not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE")]
        for start, end in zip(points, points[1:]):
            key = (layer, "wire", min(start, end), max(start, end))
            items[key] = abs(start[0] - end[0]) + abs(start[1] - end[1])
        if points:
            for via in vias:
                items[(layer, "via", via, points[-1])] = 0.0
    return items


def read_nets(path):
    with open_text(path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise SystemExit(f"eco_wire_diff: {path} has no UNITS or NETS section")
    nets = {}
    for record in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            if record.strip():
                raise SystemExit(f"eco_wire_diff: unread record in {path}: {record[:80]}")
            continue
        nets[match.group(1)] = parse_routing(record)
    return int(units.group(1)), nets


def length_um(items, keys, scale):
    return sum(items[key] for key in keys) / scale


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", required=True, help="the ECO's report, with 'rerouted NET ...' lines")
    parser.add_argument("--clock-pattern", default=r"^(clk|pclk)$|^clknet_|_clk$|clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    touched = set()
    with open(args.touched) as file:
        for line in file:
            if line.startswith("rerouted "):
                touched.add(line.split()[1].replace("\\", ""))
    if not touched:
        raise SystemExit(f"eco_wire_diff: {args.touched} lists no rerouted net")

    scale, before = read_nets(args.before)
    _, after = read_nets(args.after)
    plain_before = {name.replace("\\", ""): items for name, items in before.items()}
    plain_after = {name.replace("\\", ""): items for name, items in after.items()}
    missing = sorted(set(plain_before) - set(plain_after))
    added = sorted(set(plain_after) - set(plain_before))
    unexpected = [name for name in added if name not in touched]
    clock = re.compile(args.clock_pattern)

    lines = []
    for name in sorted(touched):
        items = plain_after.get(name, {})
        lines.append(f"touched {name} {length_um(items, items, scale):.2f} um")
    moved = []
    for name in sorted(set(plain_before) & set(plain_after)):
        if name in touched:
            continue
        old, new = plain_before[name], plain_after[name]
        if old.keys() == new.keys():
            continue
        lost = length_um(old, old.keys() - new.keys(), scale)
        gained = length_um(new, new.keys() - old.keys(), scale)
        moved.append((name, lost, gained, bool(clock.search(name))))
    for name, lost, gained, is_clock in sorted(moved, key=lambda item: -(item[1] + item[2])):
        lines.append(f"moved {name} lost {lost:.2f} um gained {gained:.2f} um{' clock' if is_clock else ''}")
    summary = [
        f"nets_touched {len(touched)}",
        f"touched_wire_um {sum(length_um(plain_after.get(n, {}), plain_after.get(n, {}), scale) for n in touched):.2f}",
        f"nets_moved {len(moved)}",
        f"moved_wire_lost_um {sum(item[1] for item in moved):.2f}",
        f"moved_wire_gained_um {sum(item[2] for item in moved):.2f}",
        f"clock_nets_moved {sum(1 for item in moved if item[3])}",
        f"nets_missing_after {len(missing)}",
        f"nets_added_untouched {len(unexpected)}",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(summary + lines) + "\n")
    print("\n".join(summary))
    if missing or unexpected:
        print(f"eco_wire_diff: nets missing after the ECO {missing[:5]}, nets added but not touched {unexpected[:5]}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
