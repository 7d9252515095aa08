#!/usr/bin/env python3
"""Prove that the counters and bank in rtl/ equal a reference copy at every register and output."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODULES = {
    "ffe_counters": ["ffe_counters.sv"],
    "ffe_bank": ["ffe_pkg.sv", "ffe_clock_gate.sv", "ffe_sram_256x128.sv", "ffe_sram_256x64.sv",
                 "ffe_record.sv", "ffe_hazard.sv", "ffe_bank.sv"],
}


def changed_tree(patch, work):
    tree = work / "changed"
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    if patch:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(patch.resolve())],
                                cwd=tree, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"prove_arith_equal: {patch} does not apply\n{result.stdout}{result.stderr}")
    return tree / "rtl"


def read_commands(module, sources, parameters, name):
    """Both copies are read alike. The kit cells stay empty, and expose turns their pins into
    ports of the flat module, so that the SRAM read data and gated clocks are shared inputs."""
    return [
        f"read_verilog -sv -lib {ROOT / 'formal' / 'cells.sv'}",
        f"read_slang {parameters} --ignore-assertions --ignore-timing --top {module} "
        + " ".join(str(path) for path in sources),
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        f"rename {module} {name}",
        "expose -evert t:fakeram* t:ICG*",
    ]


def prove(module, reference, changed, banks, work):
    files = MODULES[module]
    reference_sources = [reference / name if name == module + ".sv" else ROOT / "rtl" / name
                         for name in files]
    changed_sources = [changed / name for name in files]
    parameters = f"-G NUM_BANKS={banks}" + (f" -G BANK_INDEX={banks - 1}" if module == "ffe_bank" else "")
    label = f"{module}_{banks}"
    script = work / f"{label}.ys"
    script.write_text("\n".join(
        read_commands(module, reference_sources, parameters, "reference")
        + ["design -stash reference"]
        + read_commands(module, changed_sources, parameters, "changed")
        + ["design -copy-from reference -as reference reference",
           "equiv_make reference changed equiv",
           "hierarchy -top equiv",
           "equiv_simple",
           "equiv_induct",
           "equiv_status"]) + "\n")
    log = work / f"{label}.log"
    with open(work / f"{label}.out", "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=work,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text() if log.exists() else ""
    found = re.search(r"Found (\d+) \$equiv cells in equiv", text)
    if result.returncode != 0 or not found:
        return "undecided", f"Yosys stopped, see {log}"
    if "Equivalence successfully proven!" in text:
        return "equal", f"all {found.group(1)} equivalence points proven"
    unproven = re.findall(r"Unproven \$equiv \S+: \\?(\S+)_gold\b", text)
    names = sorted(set(unproven))
    shown = ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")
    return "differs", f"{len(unproven)} of {found.group(1)} equivalence points unproven, in {shown}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=pathlib.Path, required=True,
                        help="folder with the reference ffe_counters.sv and ffe_bank.sv")
    parser.add_argument("--patch", type=pathlib.Path, help="change against rtl/ before the proof")
    parser.add_argument("--expect", choices=["equal", "differs"], required=True)
    parser.add_argument("--banks", type=int, nargs="+", default=[2, 4], help="values of NUM_BANKS")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args(argv)

    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    reference = args.reference.resolve()
    changed = changed_tree(args.patch, work)

    verdicts = []
    for module in MODULES:
        for banks in args.banks:
            verdict, reason = prove(module, reference, changed, banks, work)
            verdicts.append(verdict)
            print(f"{module} NUM_BANKS={banks}: {verdict}: {reason}")

    name = args.patch.name if args.patch else "rtl"
    if "undecided" in verdicts:
        overall = "undecided"
    else:
        overall = "differs" if "differs" in verdicts else "equal"
    if overall != args.expect:
        print(f"{name}: FAIL, {overall}, expected {args.expect}")
        return 1
    print(f"{name}: ok, {overall}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
