#!/usr/bin/env python3
"""Correct the port arcs of a timing model where it reads a port better than the block."""

import argparse
import math
import re
import sys
from pathlib import Path

# Sign-off counts each budget from a reference register's clock arrival, which carries the
# derate, and a chip from the mean arrival, so the model can read a port better than the
# block. Such a port's arcs take the difference and this guard, because the tables and the
# reports carry two decimals. No arc is made faster than the tool wrote it.
GUARD = 0.05


class BadInput(Exception):
    pass


def read_slacks(path):
    """{(check, port): slack or None} from a port report of scripts/try_views.tcl."""
    path = Path(path)
    if not path.is_file():
        raise BadInput(f"missing report {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "mean_arrival":
            continue
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            raise BadInput(f"{path}: unread line '{line}'")
        try:
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        except ValueError:
            raise BadInput(f"{path}: unread line '{line}'") from None
    if not slacks:
        raise BadInput(f"{path}: no port slacks")
    return slacks


def differences(pairs):
    """{(check, port): largest difference, model less own, over the modes} and table rows."""
    worst = {}
    rows = []
    for own_path, model_path in pairs:
        own = read_slacks(own_path)
        model = read_slacks(model_path)
        for key, own_slack in sorted(own.items()):
            if own_slack is None:
                continue
            model_slack = model.get(key)
            if model_slack is None:
                raise BadInput(f"{model_path}: no {key[0]} arc of {key[1]}, which {own_path} times")
            difference = model_slack - own_slack
            worst[key] = max(difference, worst.get(key, -math.inf))
            rows.append((Path(own_path).stem, key, own_slack, model_slack, difference))
    return worst, rows


def correction(difference):
    if difference is None or difference <= -GUARD:
        return 0.0
    return math.ceil((difference + GUARD) * 100 - 1e-6) / 100


def shifted(line, amount):
    def add(match):
        return "%.2f" % (float(match.group(0)) + amount)
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    body, quote, tail = rest.rpartition('"')
    return head + '"' + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", add, body) + '"' + tail


def correct_group(lines, amounts, derates):
    """One timing() group of a pin: the shifted lines and the amount used, or None."""
    text = "\n".join(lines)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    kind = kind.group(1) if kind else ""
    if kind.startswith("setup_"):
        amount, tables = amounts["setup"], ("rise_constraint", "fall_constraint")
    elif kind.startswith("hold_"):
        amount, tables = amounts["hold"], ("rise_constraint", "fall_constraint")
    elif kind in ("rising_edge", "falling_edge"):
        # The tool writes these arcs without the block's derates, which the constraints then
        # apply where the view is timed, so the correction is divided by them. The early
        # arcs are the groups with an sdf_cond.
        early = re.search(r"^\s*sdf_cond\s*:", text, re.M) is not None
        amount = -amounts["hold"] / derates[0] if early else amounts["setup"] / derates[1]
        amount = math.copysign(math.ceil(abs(amount) * 100 - 1e-6) / 100, amount)
        tables = ("cell_rise", "cell_fall")
    else:
        return lines, None
    if amount == 0.0:
        return lines, None
    result = []
    table = False
    values = False
    for line in lines:
        stripped = line.strip()
        if re.match(r"(%s)\s*\(" % "|".join(tables), stripped):
            table = True
        elif table and stripped == "}":
            table = False
        if table and stripped.startswith("values"):
            values = True
        result.append(shifted(line, amount) if values else line)
        if values and stripped.endswith(";"):
            values = False
    return result, amount


def correct_library(text, worst, derates):
    """The library with each pin's arcs corrected, and the pins that were."""
    out = []
    changed = {}
    pin = None
    pin_depth = 0
    group = None
    depth = 0
    for line in text.splitlines():
        stripped = line.strip()
        if group is None and pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            group = []
            group_depth = depth
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == group_depth:
                amounts = {check: correction(worst.get((check, pin))) for check in ("setup", "hold")}
                corrected, amount = correct_group(group, amounts, derates)
                out.extend(corrected)
                if amount is not None:
                    changed.setdefault(pin, set()).add(amount)
                group = None
            continue
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        out.append(line)
    return "\n".join(out) + "\n", changed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, type=Path, help="Liberty written by the tool")
    parser.add_argument("--ports", required=True, nargs=2, action="append", metavar=("OWN", "MODEL"),
                        help="port reports of one mode and corner: the block as signed off (block_view trial) "
                             "and the model with the budgets counted from the mean (budgets_mean trial)")
    parser.add_argument("--derate", nargs=2, type=float, default=[1.0, 1.0], metavar=("EARLY", "LATE"),
                        help="cell delay derates of the constraints, which scale the clock-to-output arcs")
    parser.add_argument("--out", required=True, type=Path, help="corrected Liberty")
    parser.add_argument("--table", required=True, type=Path, help="table of the measured differences")
    args = parser.parse_args(argv)

    try:
        if not args.model.is_file():
            raise BadInput(f"missing model {args.model}")
        worst, rows = differences(args.ports)
        if min(args.derate) <= 0:
            raise BadInput(f"derates {args.derate} must be above 0")
        text, changed = correct_library(args.model.read_text(), worst, args.derate)
    except BadInput as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    missing = sorted({port for (_, port), value in worst.items() if correction(value) > 0} - changed.keys())
    if missing:
        print(f"error: no arcs in {args.model} for the timed ports {', '.join(missing[:5])}", file=sys.stderr)
        return 1

    note = (f"/* Port arcs corrected by scripts/correct_timing_view.py from the measured differences in "
            f"{args.table.name} */")
    header, _, body = text.partition("\n")
    args.out.write_text(f"{header}\n{note}\n{body}" if header.startswith("/*") else f"{note}\n{text}")

    table = [f"# Generated by scripts/correct_timing_view.py from {args.model.name}",
             "# report check port slack_own slack_model difference correction"]
    for report, (check, port), own, counted, difference in rows:
        table.append(f"{report} {check} {port} {own:.2f} {counted:.2f} {difference:+.2f} "
                     f"{correction(worst[(check, port)]):.2f}")
    args.table.write_text("\n".join(table) + "\n")
    largest = max((correction(value), key) for key, value in worst.items())
    print(f"{args.out}: arcs of {len(changed)} ports corrected, the largest {largest[0]:.2f} ps "
          f"({largest[1][0]} {largest[1][1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
