#!/usr/bin/env python3
"""Writes export_full.txt: rounds of twenty-record flows that end with the port held, after
which the port takes 1 to 5 beats and is held again."""
import pathlib
import sys

FLOWS = 28
OPEN_CLOCKS = [1, 2, 3, 4, 5]
ROUND_NOTES = {
    1: "# 1 clock with exp_ready high leaves the buffer at 62 beats",
    2: "# 2 clocks with exp_ready high, then one vector more fills the buffer to 64 beats",
    3: "# 3 clocks with exp_ready high, then one vector more brings the buffer back to 63 beats",
    4: "# 4 clocks with exp_ready high, then one vector more leaves the buffer at 62 beats",
    5: "# 5 clocks with exp_ready high, then two vectors more fill the buffer to 64 beats",
}


def case_lines():
    lines = ["# Written by make_export_full.py",
             "# Twenty-record flows end together with the port held, then a few beats leave and the port is held again",
             "config limit=32 gap_unit=0",
             "",
             "# Records 16 to 19 go in the low 64 bits of the third beat, so every flow has 20 records and they",
             "# differ from flow to flow."]
    for round_index, open_clocks in enumerate(OPEN_CLOCKS):
        lines += ["", ROUND_NOTES[open_clocks]]
        first_slot = 64 * round_index
        for flow in range(FLOWS):
            ts = 0x1000 * (round_index + 1) + 0x100 * flow
            step = 1 << ((flow + round_index) % 9)
            length = 60 + 41 * flow + 13 * round_index
            direction = (flow + round_index) % 2
            lines.append(f"run slot={first_slot + flow} ts={ts} step={step} len={length} "
                         f"dir={direction} count=19")
        if round_index == 0:
            lines.append("# 22 vectors fill the output queue and the buffer to 63 beats, and the rest wait in the stores.")
        lines.append("exp_ready 0 400")
        for flow in range(FLOWS):
            step = 1 << ((flow + round_index) % 9)
            ts = 0x1000 * (round_index + 1) + 0x100 * flow + 19 * step + 3 * flow
            length = 1500 - 29 * flow - 7 * round_index
            direction = 1 - (flow + round_index) % 2
            lines.append(f"desc slot={first_slot + flow} ts={ts} len={length} dir={direction} end")
        if round_index == 0:
            lines.append("# The second hold is counted from its own line, so the port opens exactly at the end of the idle.")
        lines += ["exp_ready 0 400", f"idle {400 + open_clocks}", "exp_ready 0 300", "idle 400"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    out = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else pathlib.Path(__file__).with_name("export_full.txt")
    out.write_text(case_lines())
