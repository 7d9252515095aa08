#!/usr/bin/env python3
"""Design description of the clock-gate check, and the judgement of its run logs."""
import argparse
import json
import pathlib
import re
import sys

FAILURE = re.compile(r"gate check: (\S+) ")
SEEN = re.compile(r"^gate seen (open|closed): (\S+) at clock \d+")


def write_design(args):
    checker = pathlib.Path(args.checker)
    if not checker.is_file():
        raise SystemExit(f"gate_check: no checker {checker}")
    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    runs = []
    for test in args.tests:
        found = [entry for entry in bench["plusargs"] if f"+test={test}" in entry.split()]
        if len(found) != 1:
            raise SystemExit(f"gate_check: the bench has {len(found)} runs named {test}")
        runs += found
    bench["files"] = list(bench["files"]) + [str(checker)]
    bench["plusargs"] = runs
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"gate_check: {len(runs)} runs with {checker}")


def read_logs(args):
    logs = sorted(pathlib.Path(args.dir).glob("rtl_*.log"))
    if len(logs) != args.runs:
        print(f"FAIL: {len(logs)} run logs in {args.dir}, {args.runs} expected")
        return 1

    failures = []
    seen = {}
    ended = 0
    for log in logs:
        lines = log.read_text(errors="replace").splitlines()
        if lines and lines[-1].startswith("BENCH PASS"):
            ended += 1
        for line in lines:
            match = FAILURE.search(line)
            if match:
                failures.append((log.name, line[match.start():], match.group(1)))
            match = SEEN.match(line)
            if match:
                seen.setdefault(match.group(2), set()).add(match.group(1))

    if args.expect:
        named = [entry for entry in failures if args.expect in entry[1]]
        for log, text, _ in (named or failures)[:3]:
            print(f"  {log}: {text}")
        if named:
            print(f"ok: {len(failures)} gate-check failures, {len(named)} with '{args.expect}'")
            return 0
        print(f"FAIL: no gate-check failure with '{args.expect}' ({len(failures)} others)")
        return 1

    status = 0
    for log, text, _ in failures[:10]:
        print(f"  {log}: {text}")
    if failures:
        print(f"FAIL: {len(failures)} gate-check failures")
        status = 1
    if ended != len(logs):
        print(f"FAIL: {len(logs) - ended} of {len(logs)} runs did not end in BENCH PASS")
        status = 1
    partial = sorted(gate for gate, ways in seen.items() if ways != {"open", "closed"})
    for gate in partial:
        print(f"FAIL: {gate} only seen {' and '.join(sorted(seen[gate]))}")
    if len(seen) != args.gates or partial:
        print(f"FAIL: {len(seen) - len(partial)} of {args.gates} gates seen both open and closed")
        status = 1
    if status == 0:
        print(f"ok: {len(logs)} runs, {len(seen)} gates seen open and closed, no gate-check failure")
    return status


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    design = commands.add_parser("design", help="design description with the checker and the chosen runs")
    design.add_argument("--design", default="design.json")
    design.add_argument("--checker", required=True)
    design.add_argument("--out", required=True)
    design.add_argument("tests", nargs="+", help="names of the bench runs (+test=NAME)")

    logs = commands.add_parser("logs", help="judge the runs' logs")
    logs.add_argument("--dir", required=True)
    logs.add_argument("--runs", type=int, required=True, help="number of run logs expected")
    logs.add_argument("--gates", type=int, default=16, help="number of gates to be seen open and closed")
    logs.add_argument("--expect", help="text of the failure that a patched copy must show")

    args = parser.parse_args(argv)
    if args.command == "design":
        write_design(args)
        return 0
    return read_logs(args)


if __name__ == "__main__":
    sys.exit(main())
