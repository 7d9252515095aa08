#!/usr/bin/env python3
"""Break the hold delay cells of a layout down by endpoint class, mode and corner.

Reads what scripts/hold_paths.tcl wrote into one folder: hold_cells.txt and
MODE_CORNER.json for each mode and corner given. For every endpoint that a
delay cell feeds, it takes the worst hold path at each mode and corner and
reads from it:

  slack          the hold slack with the delay cells in place
  cell delay     the delay of the repair's delay cells on that path
  bare slack     slack less cell delay: what the path would have without them
  skew           capture clock arrival less launch clock arrival, less the
                 pessimism credited back on their common path
  margin         the library's hold time at the endpoint

For each delay cell it also reads the worst hold path through the cell at
each mode and corner (MODE_CORNER_cells.txt). The cell is *needed* there when
that path's bare slack is negative, and *for margin only* when it lies
between 0 and the flow's hold margin. A cell whose path starts at an input
port counts as a port path. Endpoint classes:

  scan_in        the scan input (SI) of a scan flop
  macro_input    an SRAM or register-file input
  port_input     a path from an input port to a register
  port_output    a path to an output port
  reg_to_reg     every other path from a register to a register or clock gate
  logic          a delay cell ahead of a cell of several inputs, timed through

Exit status 1 when an input is missing or a report line cannot be read.
"""

import argparse
import collections
import json
import math
import re
import statistics
import sys
from pathlib import Path

CLASSES = ("scan_in", "macro_input", "port_input", "port_output", "reg_to_reg", "logic")
HOLD_CELL = re.compile(r"^hold\d+$")


def read_documents(path):
    """The JSON documents of one report file, one after the other: a list of
    check lists."""
    text = path.read_text() if path.exists() else ""
    decoder = json.JSONDecoder()
    index = 0
    documents = []
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        document, index = decoder.raw_decode(text, index)
        if "checks" not in document:
            raise ValueError(f"{path}: a document without checks")
        documents.append(document["checks"])
    return documents


def unescape(name):
    """The database escapes brackets in instance names; the reports do not."""
    return name.replace("\\", "")


def read_cells(path):
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 3:
            raise ValueError(f"{path}:{number}: unread line: {line!r}")
        endpoints = []
        for word in words[2:]:
            kind, _, name = word.partition(":")
            if kind not in ("register", "macro", "port_out", "logic") or not name:
                raise ValueError(f"{path}:{number}: unread endpoint {word!r}")
            endpoints.append((kind, unescape(name)))
        cells[words[0]] = {"master": words[1], "endpoints": endpoints}
    return cells


def clock_end(points):
    """Arrival (ps), net and gate instance of a clock path's last pin."""
    if not points:
        return None, None, None
    gate = None
    for point in points:
        if point.get("cell", "").startswith("ICG"):
            gate = point["instance"]
    last = points[-1]
    return last["arrival"] * 1e12, last.get("net"), gate


def summarize_check(check):
    cell_delay = 0.0
    source = check.get("source_path", [])
    previous = None
    for point in source:
        instance = point.get("instance", "")
        if previous is not None and HOLD_CELL.match(instance) and previous.get("instance") == instance:
            cell_delay += (point["arrival"] - previous["arrival"]) * 1e12
        previous = point
    launch, launch_net, launch_gate = clock_end(check.get("source_clock_path", []))
    capture, capture_net, capture_gate = clock_end(check.get("target_clock_path", []))
    slack = check["slack"] * 1e12
    # The pessimism of the common clock path is credited back, as the check does
    crpr = check.get("crpr", 0.0) * 1e12
    skew = capture - launch + crpr if launch is not None and capture is not None else None
    return {
        "startpoint": check["startpoint"],
        "endpoint": check["endpoint"],
        "slack": slack,
        "cell_delay": cell_delay,
        "bare": slack - cell_delay,
        "skew": skew,
        "margin": -check["margin"] * 1e12 if check.get("margin") is not None else None,
        "same_leaf": launch_net is not None and launch_net == capture_net,
        "same_gate": launch_gate is not None and launch_gate == capture_gate,
        "launch_gate": launch_gate,
        "capture_gate": capture_gate,
    }


def classify(kind, name, summary, ports):
    if kind == "logic":
        return "logic"
    if kind == "macro":
        return "macro_input"
    if kind == "port_out":
        return "port_output"
    start = summary["startpoint"] if summary else ""
    if start in ports or "/" not in start:
        return "port_input"
    if name.endswith("/SI"):
        return "scan_in"
    return "reg_to_reg"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--hold-margin", type=float, required=True, help="the hold margin judged (ps)")
    parser.add_argument("--max-ratio", type=float,
                        help="fail when the delay cells outnumber those needed for the margin by more than this")
    parser.add_argument("--max-cells", type=int, help="fail when there are more delay cells than this")
    parser.add_argument("--cells-listed", default="",
                        help="reason of an open item listing a count over --max-cells: printed, not counted")
    parser.add_argument("--json", type=Path, help="write the figures here as well")
    args = parser.parse_args()

    for name in ("hold_cells.txt", "through_pins.txt"):
        if not (args.folder / name).exists():
            sys.exit(f"FAIL: missing {args.folder / name}")
    cells = read_cells(args.folder / "hold_cells.txt")
    through_pins = [unescape(pin) for pin in (args.folder / "through_pins.txt").read_text().split()]
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    paths = {}
    for mode in modes:
        for corner in corners:
            path = args.folder / f"{mode}_{corner}.json"
            if not path.exists():
                sys.exit(f"FAIL: missing {path}")
            by_end = {}
            for checks in read_documents(path):
                for check in checks:
                    summary = summarize_check(check)
                    by_end[summary["endpoint"]] = summary
            # Paths through logic pins, keyed by the pin
            through = read_documents(args.folder / f"{mode}_{corner}_through.json")
            if len(through) != len(through_pins):
                sys.exit(f"FAIL: {len(through)} reports through logic pins at {mode} {corner}, "
                         f"for {len(through_pins)} pins")
            for pin, checks in zip(through_pins, through):
                if checks:
                    by_end[pin] = summarize_check(checks[0])
            paths[(mode, corner)] = by_end

    # Endpoint classes, from the first mode and corner (the class does not
    # depend on them)
    first = (modes[0], corners[0])
    endpoint_class = {}
    for cell in cells.values():
        for kind, name in cell["endpoints"]:
            summary = paths[first].get(name)
            endpoint_class[(kind, name)] = classify(kind, name, summary, set())

    # Worst path through each delay cell, at each mode and corner
    through_cell = {}
    for mode in modes:
        for corner in corners:
            path = args.folder / f"{mode}_{corner}_cells.txt"
            if not path.exists():
                sys.exit(f"FAIL: missing {path}")
            for number, line in enumerate(path.read_text().splitlines(), 1):
                words = line.split()
                if len(words) == 2 and words[1] == "untimed":
                    through_cell[(words[0], mode, corner)] = None
                else:
                    try:
                        name, slack, delay, startpoint, endpoint = words
                        through_cell[(name, mode, corner)] = {
                            "slack": float(slack), "delay": float(delay),
                            "startpoint": startpoint, "endpoint": endpoint}
                    except ValueError:
                        sys.exit(f"FAIL: {path}:{number}: unread line: {line!r}")
    untimed = collections.Counter()
    counts = collections.Counter()
    needed = collections.Counter()
    margin_only = collections.Counter()
    not_needed = collections.Counter()
    by_master = collections.Counter()
    for_margin = set()
    for cell_name, cell in cells.items():
        classes = sorted({endpoint_class[endpoint] for endpoint in cell["endpoints"]},
                         key=CLASSES.index)
        cls = classes[0]
        # A path from an input port is a port path whatever it ends on
        through = through_cell.get((cell_name, first[0], first[1]))
        if through is not None and "/" not in through["startpoint"]:
            cls = "port_input"
        counts[cls] += 1
        by_master[cell["master"]] += 1
        for mode in modes:
            for corner in corners:
                key = (cell_name, mode, corner)
                if key not in through_cell:
                    sys.exit(f"FAIL: no path through {cell_name} at {mode} {corner}")
                through = through_cell[key]
                if through is None:
                    untimed[(cls, mode, corner)] += 1
                    continue
                bare = through["slack"] - through["delay"]
                if bare < args.hold_margin:
                    for_margin.add(cell_name)
                if bare < 0:
                    needed[(cls, mode, corner)] += 1
                elif bare < args.hold_margin:
                    margin_only[(cls, mode, corner)] += 1
                else:
                    not_needed[(cls, mode, corner)] += 1

    total = sum(counts.values())
    print(f"delay cells inserted by hold repair: {total}")
    print("by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    header = f"{'class':<12} {'cells':>6}"
    for mode in modes:
        for corner in corners:
            header += f"  {mode + ' ' + corner.upper():>22}"
    print()
    print("cells by class; at each mode and corner: needed / margin only / not needed / untimed")
    print(header)
    for cls in CLASSES:
        if counts[cls] == 0:
            continue
        line = f"{cls:<12} {counts[cls]:>6}"
        for mode in modes:
            for corner in corners:
                key = (cls, mode, corner)
                line += f"  {needed[key]:>5} {margin_only[key]:>5} {not_needed[key]:>5} {untimed[key]:>4}"
        print(line)

    # Cells needed for the margin in some mode and corner, against all
    ratio = total / len(for_margin) if for_margin else math.inf
    print()
    print(f"cells needed for {args.hold_margin:g} ps in some mode and corner: {len(for_margin)} of {total}"
          f" (ratio {ratio:.2f})")

    # Causes: skew and library hold time at the endpoints, at each corner
    figures = {"cells": total, "by_class": dict(counts), "by_master": dict(by_master), "endpoints": {},
               "needed_for_margin": len(for_margin), "ratio": ratio if for_margin else None}
    print()
    print("endpoints by class: count, median skew (capture less launch), median library hold time,")
    print("share on one leaf net, share behind one clock gate, median bare slack (ps)")
    for mode in modes:
        for corner in corners:
            groups = collections.defaultdict(list)
            for (kind, name), cls in endpoint_class.items():
                summary = paths[(mode, corner)].get(name)
                if summary is not None:
                    groups[cls].append(summary)
            for cls in CLASSES:
                items = groups.get(cls)
                if not items:
                    continue
                skews = [item["skew"] for item in items if item["skew"] is not None]
                margins = [item["margin"] for item in items if item["margin"] is not None]
                line = (f"{mode:<5} {corner.upper():<2} {cls:<12} {len(items):>5}"
                        f"  skew {statistics.median(skews) if skews else math.nan:6.1f}"
                        f"  hold time {statistics.median(margins) if margins else math.nan:6.1f}"
                        f"  one leaf {sum(item['same_leaf'] for item in items) / len(items):5.1%}"
                        f"  one gate {sum(item['same_gate'] for item in items) / len(items):5.1%}"
                        f"  bare {statistics.median(item['bare'] for item in items):6.1f}")
                print(line)
                figures["endpoints"][f"{mode}_{corner}_{cls}"] = {
                    "count": len(items),
                    "median_skew_ps": statistics.median(skews) if skews else None,
                    "median_hold_time_ps": statistics.median(margins) if margins else None,
                    "one_leaf": sum(item["same_leaf"] for item in items) / len(items),
                    "median_bare_slack_ps": statistics.median(item["bare"] for item in items),
                }
    figures["needed"] = {f"{c}_{m}_{k}": v for (c, m, k), v in needed.items()}
    figures["margin_only"] = {f"{c}_{m}_{k}": v for (c, m, k), v in margin_only.items()}
    if args.json:
        args.json.write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
    failed = False
    if args.max_ratio is not None and total > 0 and ratio > args.max_ratio:
        print(f"FAIL: {total} delay cells, {ratio:.2f} times the {len(for_margin)} needed for "
              f"{args.hold_margin:g} ps, over {args.max_ratio:g}")
        failed = True
    if args.max_cells is not None and total > args.max_cells:
        if args.cells_listed:
            print(f"FAIL: {total} delay cells, over {args.max_cells}, listed as open: {args.cells_listed}")
        else:
            print(f"FAIL: {total} delay cells, over {args.max_cells}")
            failed = True
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
