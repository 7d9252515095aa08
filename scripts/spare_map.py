#!/usr/bin/env python3
"""Map of the spare cells in a placed or routed DEF, with each spare's place and whether it is used.

Exit 0 when every spare is free or used, 1 when one is neither (an input floating, say),
2 when the DEF can't be read or holds no spare cell.
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# Master family: type, inputs tied low while free, output
CELL_TYPES = {
    "TIELOx1": ("tie", (), "L"),
    "NAND2x1": ("nand2", ("A", "B"), "Y"),
    "NOR2x1": ("nor2", ("A", "B"), "Y"),
    "INVx1": ("inv", ("A",), "Y"),
    "AO21x1": ("ao21", ("A1", "A2", "B"), "Y"),
    "XOR2x2": ("xor2", ("A", "B"), "Y"),
    "BUFx2": ("buf2", ("A",), "Y"),
    "BUFx4": ("buf4", ("A",), "Y"),
    "SDFHx1": ("flop", ("D", "SI", "SE"), "QN"),
}
TYPE_ORDER = ["nand2", "nor2", "inv", "ao21", "xor2", "buf2", "buf4", "flop"]
CLOCK_PIN = "CLK"
SUPPLY_PINS = {"VDD", "VSS"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+|tie)$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION_GROUP = re.compile(r"\(\s*([^()]*?)\s*\)")


def tie_net(cluster):
    return f"spare_{cluster}_tie_lo"


def read_def(path):
    """Spare components, and the nets that reach a spare, read in one pass."""
    opener = gzip.open if path.suffix == ".gz" else open
    design = None
    units = None
    components = {}
    component_count = None
    nets = {}
    nets_read = False
    section = None
    statement = []
    net = None
    with opener(path, "rt", errors="replace") as file:
        for line in file:
            words = line.split()
            if not words:
                continue

            # Header and section boundaries
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "COMPONENTS":
                    section = "components"
                    component_count = int(words[1])
                    component_total = 0
                elif words[0] == "NETS":
                    section = "nets"
                    nets_read = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                if section == "components" and component_total != component_count:
                    raise ValueError(f"COMPONENTS says {component_count} but {component_total} were read")
                section = None
                continue

            # Components, one statement each up to its semicolon
            if section == "components":
                statement.append(line)
                if ";" not in line:
                    continue
                text = " ".join(statement)
                statement = []
                head = text.split()
                if head[0] != "-" or len(head) < 3:
                    raise ValueError(f"unparsed component: {text.strip()[:80]}")
                component_total += 1
                name = head[1]
                if not SPARE_NAME.match(name):
                    continue
                placement = PLACEMENT.search(text)
                components[name] = {
                    "master": head[2],
                    "place": (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                    if placement else None,
                }
                continue

            # Nets: connections come before the first '+', and only USE is read
            # from the rest, so routed wiring is passed over
            if words[0] == "-":
                if net is not None:
                    raise ValueError(f"net {net['name']} has no closing semicolon")
                net = {"name": words[1], "pins": [], "use": None, "open": True}
                words = words[2:]
                line = " ".join(words)
            if net is None:
                raise ValueError(f"unparsed net line: {line.strip()[:80]}")
            if net["open"]:
                depth = 0
                for index, word in enumerate(words):
                    depth += (word == "(") - (word == ")")
                    if depth == 0 and word in ("+", ";"):
                        net["open"] = False
                        words = words[:index]
                        break
                for group in CONNECTION_GROUP.findall(" ".join(words)):
                    fields = group.split()
                    if len(fields) < 2:
                        raise ValueError(f"net {net['name']}: unparsed connection ( {group} )")
                    net["pins"].append((fields[0], fields[1]))
            use = re.search(r"\+\s*USE\s+(\w+)", line)
            if use:
                net["use"] = use.group(1)
            if ";" in line:
                if any(SPARE_NAME.match(instance) for instance, _ in net["pins"]):
                    nets[net["name"]] = net
                net = None
    if component_count is None:
        raise ValueError("no COMPONENTS section")
    if not nets_read:
        raise ValueError("no NETS section")
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    return design, units, components, nets


def classify(name, component, pin_nets, nets, tie_driven, clock_ports):
    """State of one spare: tie, free, used or error, with its nets and any fault."""
    cluster = int(SPARE_NAME.match(name).group(1))
    family = FLAVOR.sub("", component["master"])
    faults = []
    if family not in CELL_TYPES:
        return "?", "error", [f"master {component['master']} is not a spare type"]
    kind, inputs, output = CELL_TYPES[family]
    if component["place"] is None:
        faults.append("not placed")
    known = set(inputs) | {output} | ({CLOCK_PIN} if kind == "flop" else set())
    for pin in pin_nets:
        if pin not in known:
            faults.append(f"pin {pin} is not a pin of {family}")

    if kind == "tie":
        if pin_nets.get(output) != tie_net(cluster):
            faults.append(f"{output} is not on {tie_net(cluster)}")
        return kind, "error" if faults else "tie", faults

    # Inputs: on the cluster's own tie net while free, and never floating
    used = False
    for pin in inputs:
        net = pin_nets.get(pin)
        if net is None:
            faults.append(f"input {pin} floating")
        elif net != tie_net(cluster):
            used = True
        elif not tie_driven.get(cluster):
            faults.append(f"input {pin} on {net}, which its tie cell does not drive")

    # Output: open while free; a net that reaches nothing else counts as open
    net = pin_nets.get(output)
    if net is not None and any((instance, pin) != (name, output) for instance, pin in nets[net]["pins"]):
        used = True

    # The flop's clock is on a clock net, free or used
    if kind == "flop":
        net = pin_nets.get(CLOCK_PIN)
        if net is None:
            faults.append(f"{CLOCK_PIN} floating")
        elif nets[net]["use"] != "CLOCK" and not any(
                instance == "PIN" and pin in clock_ports for instance, pin in nets[net]["pins"]):
            used = True

    if faults:
        return kind, "error", faults
    return kind, "used" if used else "free", []


def natural_key(name):
    cluster, slot = SPARE_NAME.match(name).groups()
    return int(cluster), -1 if slot == "tie" else int(slot)


def build_map(path, clock_ports):
    design, units, components, nets = read_def(path)
    if not components:
        raise ValueError("no spare cells (spare_<cluster>_<slot>)")
    pin_nets = {name: {} for name in components}
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance in pin_nets and pin not in SUPPLY_PINS:
                pin_nets[instance][pin] = net["name"]
    tie_driven = {}
    for name in components:
        cluster, slot = SPARE_NAME.match(name).groups()
        if slot == "tie":
            tie_driven[int(cluster)] = pin_nets[name].get("L") == tie_net(int(cluster))

    cells = []
    for name in sorted(components, key=natural_key):
        component = components[name]
        cluster = int(SPARE_NAME.match(name).group(1))
        kind, state, faults = classify(name, component, pin_nets[name], nets, tie_driven, clock_ports)
        if kind != "tie" and cluster not in tie_driven:
            state = "error"
            faults.append(f"cluster {cluster} has no tie cell")
        place = component["place"]
        cells.append({
            "name": name,
            "master": component["master"],
            "type": kind,
            "x_um": place[0] / units if place else None,
            "y_um": place[1] / units if place else None,
            "orient": place[2] if place else None,
            "cluster": cluster,
            "state": state,
            "nets": dict(sorted(pin_nets[name].items())),
            "faults": faults,
        })
    return design, cells


def summarize(cells):
    spares = [cell for cell in cells if cell["type"] != "tie"]
    kinds = TYPE_ORDER + sorted({cell["type"] for cell in spares} - set(TYPE_ORDER))
    summary = {}
    for kind in kinds + ["all"]:
        chosen = [cell for cell in spares if kind in (cell["type"], "all")]
        summary[kind] = {"total": len(chosen)}
        for state in ("used", "free", "error"):
            summary[kind][state] = sum(cell["state"] == state for cell in chosen)
    counts = {
        "clusters": len({cell["cluster"] for cell in cells}),
        "ties": len(cells) - len(spares),
        "spares": len(spares),
        "used": summary["all"]["used"],
        "free": summary["all"]["free"],
        "errors": sum(cell["state"] == "error" for cell in cells),
    }
    return summary, counts


def write_table(out, design, source, cells, summary, counts):
    out.write(f"Spare cells of {design}, from {source}\n")
    out.write("Places are in um, the lower-left corner of the placed cell. A used spare lists its nets.\n\n")
    header = ("name", "master", "type", "x_um", "y_um", "orient", "cluster", "state", "nets")
    rows = []
    for cell in cells:
        if cell["state"] == "error":
            detail = "; ".join(cell["faults"])
        elif cell["state"] in ("used", "tie"):
            detail = " ".join(f"{pin}={net}" for pin, net in cell["nets"].items())
        else:
            detail = ""
        rows.append((
            cell["name"], cell["master"], cell["type"],
            f"{cell['x_um']:.3f}" if cell["x_um"] is not None else "-",
            f"{cell['y_um']:.3f}" if cell["y_um"] is not None else "-",
            cell["orient"] or "-", str(cell["cluster"]), cell["state"], detail))
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    right = {3, 4, 6}
    for row in [header] + rows:
        fields = [row[column].rjust(width) if column in right else row[column].ljust(width)
                  for column, width in enumerate(widths)]
        out.write(("  ".join(fields) + "  " + row[-1]).rstrip() + "\n")

    out.write("\nSummary by type\n\n")
    out.write(f"{'type':<6}  {'total':>5}  {'used':>5}  {'free':>5}  {'error':>5}\n")
    for kind, numbers in summary.items():
        out.write(f"{kind:<6}  {numbers['total']:>5}  {numbers['used']:>5}  {numbers['free']:>5}"
                  f"  {numbers['error']:>5}\n")
    out.write(f"\nclusters {counts['clusters']}, ties {counts['ties']}, spares {counts['spares']}, "
              f"used {counts['used']}, free {counts['free']}, errors {counts['errors']}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", type=Path, help="placed or routed DEF (.gz too)")
    parser.add_argument("-o", "--output", type=Path, help="table file (standard output if left out)")
    parser.add_argument("--json", type=Path, help="also write the map as JSON")
    parser.add_argument("--clock-port", action="append", default=None,
                        help="top port of a clock for the spare flops before the clock tree (default clk)")
    args = parser.parse_args(argv)
    clock_ports = set(args.clock_port or ["clk"])

    try:
        design, cells = build_map(args.def_file, clock_ports)
    except (OSError, ValueError, IndexError, EOFError) as error:
        print(f"error: {args.def_file}: {error}", file=sys.stderr)
        return 2
    summary, counts = summarize(cells)

    if args.output:
        with open(args.output, "w") as out:
            write_table(out, design, args.def_file.name, cells, summary, counts)
    else:
        write_table(sys.stdout, design, args.def_file.name, cells, summary, counts)
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"design": design, "source": args.def_file.name, "cells": cells,
                       "summary": summary, "counts": counts}, out, indent=1)
            out.write("\n")

    for cell in cells:
        if cell["state"] == "error":
            print(f"error: {cell['name']}: {'; '.join(cell['faults'])}", file=sys.stderr)
    if counts["errors"]:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
