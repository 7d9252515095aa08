#!/usr/bin/env python3
"""Cut a layout of the compact outline down to what check_floorplan reads."""

import argparse
import gzip
import json
import re
from pathlib import Path

NOTE = "# Written by tests/cases/floorplan_compact/make_case.py from a layout of the compact outline\n"
PASS_THROUGH = re.compile(r"(BUF|HB|INV)")
MACROS = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0), "fakeregfile_64x64": (8.36, 28.0)}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no {name} section")
    return match


def without_section(text, name):
    return re.sub(rf"^{name} \d+ ;\n.*?^END {name}\n", "", text, flags=re.M | re.S)


def emptied(text, name):
    match = section(text, name)
    return text[:match.start()] + f"{name} 0 ;\nEND {name}\n" + text[match.end():]


def component_records(text):
    match = section(text, "COMPONENTS")
    records = re.findall(r"^    - .*;\n", match.group(0), re.M)
    declared = int(re.match(r"COMPONENTS (\d+)", match.group(0)).group(1))
    if len(records) != declared:
        raise SystemExit(f"{len(records)} one-line components of {declared}")
    return match, records


def with_components(text, match, records):
    """The components given, without the SOURCE attribute, which the check does not read."""
    body = "".join(re.sub(r" \+ SOURCE \S+", "", record) for record in records)
    return text[:match.start()] + f"COMPONENTS {len(records)} ;\n{body}END COMPONENTS\n" + text[match.end():]


def floorplan_components(text):
    """Every component but the taps, which the floorplan's area leaves out."""
    match, records = component_records(text)
    return with_components(text, match, [record for record in records if " TAPCELL_" not in record])


def power_straps(text):
    """Special nets cut down to the M7 straps of VDD and VSS."""
    match = section(text, "SPECIALNETS")
    records = []
    for net in ("VDD", "VSS"):
        record = re.search(rf"^    - {net} .*?;\n", match.group(0), re.M | re.S)
        if not record:
            raise SystemExit(f"no special net {net}")
        header = record.group(0).split("\n", 1)[0]
        straps = re.findall(r"M7 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \)", record.group(0))
        if not straps:
            raise SystemExit(f"no M7 straps on {net}")
        wiring = "\n      NEW ".join(straps)
        records.append(f"{header}\n      + ROUTED {wiring} ;\n")
    return text[:match.start()] + f"SPECIALNETS 2 ;\n{''.join(records)}END SPECIALNETS\n" + text[match.end():]


def net_records(text):
    match = section(text, "NETS")
    records = [record for record in re.split(r"(?<=;)\n", match.group(0).split("\n", 1)[1]) if record.strip()]
    return match, [record for record in records if record.startswith("    - ")]


def scan_nets(text):
    """Nets of the chains, back from each SI pin and scan_out port to a QN pin or scan_in port, and the
    scan_en tree."""
    match, records = net_records(text)
    terminals = [re.findall(r"\( (\S+) (\S+) \)", record) for record in records]
    cells = dict(re.findall(r"^    - (\S+) (\S+) ", section(text, "COMPONENTS").group(0), re.M))
    net_of = {terminal: index for index, found in enumerate(terminals) for terminal in found}

    def through(inst):
        return bool(PASS_THROUGH.match(cells.get(inst, "")))

    kept = set()
    for index, found in enumerate(terminals):
        if not any(pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")) for inst, pin in found):
            continue
        while index is not None and index not in kept:
            kept.add(index)
            drivers = [inst for inst, pin in terminals[index] if pin == "Y" and through(inst)]
            index = net_of.get((drivers[0], "A")) if drivers else None

    tree = [net_of[("PIN", "scan_en")]]
    while tree:
        index = tree.pop()
        if index in kept:
            continue
        kept.add(index)
        tree += [net_of[(inst, "Y")] for inst, pin in terminals[index]
                 if pin == "A" and through(inst) and (inst, "Y") in net_of]

    body = "".join(records[index] + "\n" for index in sorted(kept))
    return text[:match.start()] + f"NETS {len(kept)} ;\n{body}END NETS\n" + text[match.end():]


def placed_components(text, halo, reach):
    """Macros, scan flops, clock gates, spares, the buffers and inverters between the nets kept, and every
    cell whose origin lies in a macro's keep-out or up to reach south or west of it; the rest cannot meet a
    rule of the check."""
    match, records = component_records(text)
    pins = {}
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", section(text, "NETS").group(0)):
        pins.setdefault(inst, set()).add(pin)
    on_nets = {inst for inst, found in pins.items() if {"A", "Y"} <= found}
    parsed = [re.match(r"    - (\S+) (\S+) (?:.*?\( (-?\d+) (-?\d+) \))?", record) for record in records]
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    halo = round(halo * unit)
    reach = round(reach * unit)
    keep_outs = []
    for found in parsed:
        if found.group(2) in MACROS:
            x, y = int(found.group(3)), int(found.group(4))
            width, height = (round(size * unit) for size in MACROS[found.group(2)])
            keep_outs.append((x - halo - reach, y - halo - reach, x + width + halo, y + height + halo))
    kept = []
    for record, found in zip(records, parsed):
        name, cell = found.group(1), found.group(2)
        near = found.group(3) is not None and any(
            box[0] <= int(found.group(3)) <= box[2] and box[1] <= int(found.group(4)) <= box[3] for box in keep_outs)
        if (cell in MACROS or cell.startswith(("SDFH", "ICG")) or name.startswith("spare_") or name in on_nets
                or near):
            kept.append(record)
    text = with_components(text, match, kept)

    # Net terminals on components left out go too
    names = {re.match(r"    - (\S+)", record).group(1) for record in kept} | {"PIN"}
    match, records = net_records(text)
    trimmed = []
    for record in records:
        name = record.split()[1]
        found = [f"( {inst} {pin} )" for inst, pin in re.findall(r"\( (\S+) (\S+) \)", record) if inst in names]
        trimmed.append(f"    - {name} {' '.join(found)} ;\n")
    return text[:match.start()] + f"NETS {len(trimmed)} ;\n{''.join(trimmed)}END NETS\n" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--halo", type=float, default=1.0, help="macro keep-out (um)")
    parser.add_argument("--reach", type=float, default=4.0, help="at least the widest cell (um)")
    parser.add_argument("--out", default=Path(__file__).resolve().parent, type=Path)
    arguments = parser.parse_args()

    floorplan = Path(arguments.floorplan).read_text()
    for name in ("VIAS", "BLOCKAGES", "SPECIALNETS"):
        floorplan = without_section(floorplan, name)
    floorplan = re.sub(r"^(TRACKS|GCELLGRID) .*\n", "", floorplan, flags=re.M)
    floorplan = floorplan_components(emptied(emptied(floorplan, "NETS"), "PINS"))

    placed = Path(arguments.placed).read_text()
    for name in ("VIAS", "BLOCKAGES"):
        placed = without_section(placed, name)
    placed = re.sub(r"^GCELLGRID .*\n", "", placed, flags=re.M)
    placed = placed_components(scan_nets(power_straps(placed)), arguments.halo, arguments.reach)

    chains = {"note": NOTE[2:].strip(), **json.loads(Path(arguments.chains).read_text())}

    # No time stamp in the archives, so the same layout gives the same files
    for name, text in (("floorplan.def.gz", NOTE + floorplan), ("placed.def.gz", NOTE + placed),
                       ("scan_chains.json.gz", json.dumps(chains))):
        (arguments.out / name).write_bytes(gzip.compress(text.encode(), mtime=0))


if __name__ == "__main__":
    main()
