#!/usr/bin/env python3
"""Share of congested gcells outside the macros, from the heat map that scripts/congestion_map.tcl writes."""

import argparse
import csv
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MACRO_COUNT, Unreadable, box_of, lef_sizes, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV of the heat map: x0, y0, x1, y1, value (%%)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that was routed")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out around each macro, um")
    parser.add_argument("--levels", default="80,90,100", help="usage levels to count, %%")
    arguments = parser.parse_args()

    try:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
        sizes = lef_sizes(platform)
        layout = read_def(arguments.def_file, 0.27)
    except (Unreadable, OSError) as error:
        print(f"congestion_summary: cannot read: {error}")
        return 2
    halo = arguments.halo
    macros = [box_of(component, sizes) for component in layout["components"].values()
              if component["cell"] in MACRO_COUNT and component["place"]]
    macros = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in macros]
    levels = [float(level) for level in arguments.levels.split(",")]

    values = []
    with open(arguments.table) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) < 5:
            print(f"congestion_summary: {arguments.table} has no heat map header")
            return 2
        for number, row in enumerate(reader, 2):
            try:
                x0, y0, x1, y1, value = (float(field) for field in row[:5])
            except ValueError:
                print(f"congestion_summary: {arguments.table}:{number}: unparsed row {row}")
                return 2
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in macros):
                continue
            values.append(value)
    if not values:
        print(f"congestion_summary: no gcell outside the macros in {arguments.table}")
        return 2
    values.sort()
    print(f"gcells outside macros: {len(values)}, mean usage {sum(values) / len(values):.1f}%, "
          f"top 5% from {values[int(0.95 * len(values))]:.1f}%")
    for level in levels:
        count = sum(1 for value in values if value >= level)
        print(f"at or over {level:g}%: {count} ({100.0 * count / len(values):.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
