#!/usr/bin/env python3
"""Failing endpoints of a sign-off timing run, grouped by path class.

Reads the endpoint slacks that sign-off's timing run leaves in its sta.tsv (one file per mode
and corner) and sorts every endpoint below the threshold into the first class whose start and
end patterns match it. An endpoint that fits no class is an error, so the list stays complete.
Exit 0 when every endpoint below the threshold has a class, 1 when one has none, 2 when the
file can't be read.
"""
import argparse
import fnmatch
import pathlib
import sys


def fail(message):
    print(f"path_classes: {message}", file=sys.stderr)
    sys.exit(2)

# class, start pattern, end pattern (fnmatch on sign-off's pin names)
CLASSES = [
    ("exp_ready into the output stage", "exp_ready", "u_export.*"),
    ("assembler into the output stage", "u_assembler.*", "u_export.out_*"),
    ("export buffer into the output stage", "u_export.*", "u_export.out_*"),
    ("counters' carry chain", "u_counters.*", "u_counters.*_count*"),
    ("bank state macro to compute_lead", "g_bank*u_state.u_macro/*", "g_bank*.compute_lead*"),
    ("bank state macro to the read stage", "g_bank*u_state.u_macro/*", "g_bank*"),
    ("forward loop (result to result)", "g_bank*.result_*", "g_bank*.result_*"),
    ("compute stage to write-back", "g_bank*.compute_*", "g_bank*"),
    ("descriptor ports", "desc_*", "*"),
    ("to descriptor ports", "*", "desc_*"),
    ("to export ports", "*", "exp_*"),
    ("APB and crossings", "*", "u_cdc.*"),
    ("APB and crossings", "u_apb.*", "*"),
    ("APB and crossings", "apb_*", "*"),
    ("export control to the assembler", "u_export.*", "u_assembler.*"),
    ("configuration to the flow-end store", "u_cdc.*", "g_bank*"),
    ("bank read row to the vector macros", "g_bank*.read_*", "g_bank*u_macro*"),
    ("bank queue to the vector macros", "g_bank*.queue*", "g_bank*u_macro*"),
    ("bank read row to the hazard unit", "g_bank*.read_*", "g_bank*u_hazard*"),
    ("local resets to clock-gate enables", "*rst_local_n*", "*"),
    ("scan inputs", "scan_in*", "*"),
    ("to scan outputs", "*", "scan_out*"),
    ("export output stage to the buffer count", "u_export.*", "u_export.*"),
]


def read_slacks(path, side, check):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: unparsed slack line: {line!r}")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack is not a number: {line!r}")
        if fields[1] != side or fields[2] != check:
            continue
        rows.append((slack, fields[5], fields[6]))
    return rows


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if fnmatch.fnmatchcase(start, start_pattern) and fnmatch.fnmatchcase(end, end_pattern):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", type=pathlib.Path, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--side", default="max", choices=["max", "min"])
    parser.add_argument("--check", default=None, help="setup or hold (default: from --side)")
    parser.add_argument("--below", type=float, default=0.0, help="slack threshold in ns")
    parser.add_argument("--top", type=int, default=3, help="paths listed per class")
    args = parser.parse_args()
    check = args.check or ("setup" if args.side == "max" else "hold")
    if not args.tsv.is_file():
        fail(f"no file {args.tsv}")
    rows = read_slacks(args.tsv, args.side, check)
    if not rows:
        fail(f"{args.tsv} has no {args.side} {check} slack")
    classes = {}
    unmatched = []
    for slack, end, start in rows:
        if slack >= args.below:
            continue
        name = classify(start, end)
        if name is None:
            unmatched.append((slack, start, end))
            continue
        classes.setdefault(name, []).append((slack, start, end))
    print(f"{args.tsv}: {len(rows)} endpoints, "
          f"{sum(len(v) for v in classes.values()) + len(unmatched)} below {args.below * 1000:g} ps")
    print(f"{'class':42} {'count':>6} {'WNS ps':>8} {'TNS ps':>10}")
    for name, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1])):
        print(f"{name:42} {len(paths):6d} {min(p[0] for p in paths) * 1000:8.1f} "
              f"{sum(p[0] for p in paths if p[0] < 0) * 1000:10.1f}")
    for name, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1])):
        print(f"\n{name}")
        for slack, start, end in sorted(paths)[:args.top]:
            print(f"  {slack * 1000:7.1f}  {start} -> {end}")
    if unmatched:
        print("\nendpoints in no class:", file=sys.stderr)
        for slack, start, end in sorted(unmatched)[:20]:
            print(f"  {slack * 1000:7.1f}  {start} -> {end}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
