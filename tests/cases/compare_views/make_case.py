#!/usr/bin/env python3
"""Cut the reports of make try-views down to one or two ports of each group, for good/ and old_view/."""

import argparse
from pathlib import Path

PORTS = {"desc_valid", "desc_data[8]", "desc_ready", "exp_valid", "exp_data[93]", "exp_ready", "apb_psel",
         "apb_paddr[0]", "apb_prdata[10]", "rst_n", "scan_en", "scan_in[9]", "scan_in[16]", "scan_out[5]",
         "scan_out[16]"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="folder that make try-views wrote")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for report in sorted(args.source.glob("*_*_*.txt")):
        if report.name == "views_comparison.txt":
            continue
        kept = [line for line in report.read_text().splitlines()
                if line.startswith(("#", "mean_arrival")) or line.split()[1] in PORTS]
        (args.out / report.name).write_text("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
