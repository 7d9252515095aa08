#!/usr/bin/env python3
"""Cut the hold reports of a layout (make hold-report) down to three delay cells for good/."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="folder that scripts/hold_paths.tcl wrote")
    parser.add_argument("--out", type=Path, default=Path(__file__).parent / "good")
    args = parser.parse_args()

    # The first cell at a macro input, at a scan input and at a data input, each with one endpoint
    picked = []
    kinds = set()
    for line in (args.source / "hold_cells.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            continue
        kind = words[2].split(":")[0]
        key = (kind, words[2].endswith("/SI"))
        if kind in ("register", "macro") and key not in kinds:
            kinds.add(key)
            picked.append(line)
        if len(picked) == 3:
            break
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "hold_cells.txt").write_text("\n".join(picked) + "\n")
    (args.out / "through_pins.txt").write_text("")
    names = {line.split()[0] for line in picked}
    ends = {line.split()[2].split(":", 1)[1].replace("\\", "") for line in picked}

    decoder = json.JSONDecoder()
    for corner in ("ss", "ff"):
        text = (args.source / f"func_{corner}.json").read_text()
        index = 0
        kept = []
        while True:
            while index < len(text) and text[index].isspace():
                index += 1
            if index >= len(text):
                break
            document, index = decoder.raw_decode(text, index)
            kept += [check for check in document["checks"] if check["endpoint"] in ends]
        (args.out / f"func_{corner}.json").write_text(json.dumps({"checks": kept}, indent=1) + "\n")
        (args.out / f"func_{corner}_through.json").write_text("")
        lines = [line for line in (args.source / f"func_{corner}_cells.txt").read_text().splitlines()
                 if line.split()[0] in names]
        (args.out / f"func_{corner}_cells.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
