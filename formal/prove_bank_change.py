#!/usr/bin/env python3
"""Prove that a change of the bank's RTL shows at no bank output, or find the clock where it does.

The change is a patch against rtl/. The released bank and the patched one run side by side in
bank_miter.sv. Registers behind the RTL clock gates become enable registers (test enable low),
the SRAMs are cut so that their read data are free inputs shared by both copies, and ABC's
property-directed reachability decides from a start of zeros, with rst_n free.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BANK_SOURCES = ["ffe_pkg.sv", "ffe_clock_gate.sv", "ffe_sram_256x128.sv", "ffe_sram_256x64.sv",
                "ffe_record.sv", "ffe_hazard.sv", "ffe_bank.sv"]
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO_PREFIX = "fake"


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"prove_bank_change: {command[0]} failed, see {log}")


def changed_bank(patch, work):
    tree = work / "changed"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                                cwd=tree, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"prove_bank_change: {patch} does not apply\n{result.stdout}{result.stderr}")
    text = (tree / "rtl" / "ffe_bank.sv").read_text()
    text, count = re.subn(r"^module ffe_bank\b", "module ffe_bank_changed", text, flags=re.M)
    if count != 1:
        raise SystemExit("prove_bank_change: no module ffe_bank in the patched copy")
    out = work / "ffe_bank_changed.sv"
    out.write_text(text)
    return out


def read_design(changed, work):
    sources = [str(ROOT / "rtl" / name) for name in BANK_SOURCES]
    script = work / "read.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {ROOT / 'formal' / 'cells.sv'}",
        "read_slang --top bank_miter --ignore-assertions --ignore-timing --single-unit "
        + " ".join(sources + [str(changed), str(ROOT / "formal" / "bank_miter.sv")]),
        "hierarchy -top bank_miter",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {work / 'miter.json'}",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(work / "read.log"), "-s", str(script)], work / "read.out", work)
    return json.loads((work / "miter.json").read_text())


def flatten_gates(design):
    """Registers on a gated clock become enable registers on the gate's own clock."""
    module = design["modules"]["bank_miter"]
    cells = module["cells"]
    bits = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    next_bit = [max(bits) + 1]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE_CELL:
            pins = cell["connections"]
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
            del cells[name]
    added = {}

    def and_gate(a_bits, enable):
        width = format(len(a_bits), "b")
        y_bits = list(range(next_bit[0], next_bit[0] + len(a_bits)))
        next_bit[0] += len(a_bits)
        added[f"$gate_enable{len(added)}"] = {
            "hide_name": 1, "type": "$and", "attributes": {},
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": width, "B_WIDTH": width,
                           "Y_WIDTH": width},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": a_bits, "B": [enable] * len(a_bits), "Y": y_bits}}
        return y_bits

    converted = 0
    for name, cell in cells.items():
        if cell["type"] not in ("$dff", "$dffe", "$memwr_v2"):
            continue
        clock = cell["connections"]["CLK"]
        if clock[0] not in gates:
            continue
        root, enable = gates[clock[0]]
        if root in gates:
            raise SystemExit(f"prove_bank_change: {name} sits behind two gates")
        cell["connections"]["CLK"] = [root] * len(clock)
        converted += 1
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
        elif cell["type"] == "$dffe":
            if int(cell["parameters"]["EN_POLARITY"], 2) != 1:
                raise SystemExit(f"prove_bank_change: {name} has a low-active enable")
            cell["connections"]["EN"] = and_gate(cell["connections"]["EN"], enable)
        else:
            cell["connections"]["EN"] = and_gate(cell["connections"]["EN"], enable)
    cells.update(added)
    return len(gates), converted


def cut_macros(design):
    """SRAM read data become inputs, the same ones for both copies."""
    module = design["modules"]["bank_miter"]
    cells = module["cells"]
    alias = {}
    for name, cell in cells.items():
        if cell["type"].startswith(MACRO_PREFIX) and name.startswith("u_changed."):
            twin = cells.get("u_released." + name[len("u_changed."):])
            if twin is None or twin["type"] != cell["type"]:
                raise SystemExit(f"prove_bank_change: no released twin of {name}")
            for pin, pin_bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    alias.update(zip(pin_bits, twin["connections"][pin]))
    for name, cell in list(cells.items()):
        if cell["type"].startswith(MACRO_PREFIX):
            if name.startswith("u_released."):
                for pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        port = "read_" + re.sub(r"[^A-Za-z0-9]", "_", name) + "_" + pin
                        module["ports"][port] = {"direction": "input", "bits": pin_bits}
            del cells[name]
    for cell in cells.values():
        for pin in cell["connections"]:
            cell["connections"][pin] = [alias.get(b, b) for b in cell["connections"][pin]]
    for net in module["netnames"].values():
        net["bits"] = [alias.get(b, b) for b in net["bits"]]
    return len(alias)


def write_blif(design, work):
    (work / "miter_flat.json").write_text(json.dumps(design))
    blif = work / "miter.blif"
    script = work / "blif.ys"
    script.write_text("\n".join([
        f"read_json {work / 'miter_flat.json'}",
        "hierarchy -top bank_miter",
        "pmuxtree",
        "memory_collect",
        "memory_map",
        "opt_clean",
        "techmap",
        "setundef -undriven -zero",
        "opt_expr",
        "dfflegalize -cell $_DFF_P_ 0",
        "opt_clean -purge",
        f"write_blif -noalias {blif}",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(work / "blif.log"), "-s", str(script)], work / "blif.out", work)
    # every register starts at zero
    text = re.sub(r"^(\.latch .*) [23]$", r"\1 0", blif.read_text(), flags=re.M)
    blif.write_text(text)
    return blif


def decide(blif, work, seconds):
    log = work / "proof.log"
    commands = (f"read_blif {blif}; strash; print_stats; &get; &lcorr; &scl; &scorr; &put; print_stats; "
                f"pdr -T {seconds}; write_cex -n {work / 'trace.txt'}")
    result = subprocess.run(["yosys-abc", "-c", commands], cwd=work, capture_output=True, text=True,
                            timeout=seconds + 600)
    log.write_text(result.stdout + result.stderr)
    text = result.stdout
    stats = re.findall(r"lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if len(stats) != 2:
        return "undecided", f"no network statistics in {log}"
    frame = re.search(r"was asserted in frame (\d+)", text)
    if frame:
        return "differs", f"a bank output differs in clock {frame.group(1)} from a start of zeros"
    if "Property proved" in text:
        clauses = re.search(r"invariant with (\d+) clauses", text)
        return "equal", f"no bank output can differ (inductive invariant of {clauses.group(1) if clauses else '?'} clauses)"
    if stats[1] == ("0", "0") and re.search(r"All outputs solved", text):
        return "equal", "no bank output can differ (register correspondence alone proves it)"
    return "undecided", f"no verdict in {seconds} s, see {log}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", type=pathlib.Path, help="change against rtl/ (none: the bank against itself)")
    parser.add_argument("--expect", choices=["equal", "differs"], required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seconds", type=int, default=600)
    args = parser.parse_args(argv)

    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    changed = changed_bank(args.patch, work)
    design = read_design(changed, work)
    gates, converted = flatten_gates(design)
    shared = cut_macros(design)
    blif = write_blif(design, work)
    verdict, reason = decide(blif, work, args.seconds)
    name = args.patch.name if args.patch else "no change"
    print(f"{name}: {verdict}: {reason}; {gates} gates, {converted} gated register groups, "
          f"{shared} SRAM read bits shared")
    if verdict == "undecided" or verdict != args.expect:
        print(f"{name}: FAIL, expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
