#!/usr/bin/env python3
"""The bench's runs: those of the design description, then those of the extra bench in a sign-off file."""
import argparse
import json
import sys
import tomllib


def runs(design_path, extra_path):
    with open(design_path) as file:
        design = json.load(file)
    bench = design["bench"]
    listed = list(bench["plusargs"])
    if extra_path:
        with open(extra_path, "rb") as file:
            extra = tomllib.load(file).get("extra_bench", [])
        if not extra:
            raise ValueError(f"{extra_path} has no [[extra_bench]]")
        for entry in extra:
            if entry.get("top") != bench["top"]:
                raise ValueError(f"extra bench top {entry.get('top')} is not the bench's {bench['top']}")
            listed.extend(entry["plusargs"])
    return design, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (design.json)")
    parser.add_argument("--extra", help="sign-off file with [[extra_bench]] entries of the same bench top")
    parser.add_argument("--select", help="the one run whose first plusarg is +test=NAME")
    parser.add_argument("--out", help="with --select: write the design description with that run alone")
    args = parser.parse_args()
    try:
        design, listed = runs(args.design, args.extra)
    except (OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    if args.select:
        chosen = [entry for entry in listed if entry.split()[0] == "+test=" + args.select]
        if len(chosen) != 1:
            print(f"error: {len(chosen)} runs named {args.select}", file=sys.stderr)
            return 1
        listed = chosen
    if args.out:
        if not args.select:
            print("error: --out needs --select", file=sys.stderr)
            return 2
        design["bench"]["plusargs"] = listed
        with open(args.out, "w") as file:
            json.dump(design, file, indent=2)
        return 0
    for entry in listed:
        print(entry)
    return 0


if __name__ == "__main__":
    sys.exit(main())
