#!/usr/bin/env python3
"""Prove that the registers and outputs of ffe_export have the same functions as in a reference copy."""
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = ["ffe_rf_64x64.sv", "ffe_clock_gate.sv"]
REGFILE_VIEW = """(* blackbox *) module fakeregfile_64x64 (input wclk, input wen_in, input [5:0] waddr_in,
  input [63:0] wdata_in, input [63:0] wmask_in, input rclk, input ren_in, input [5:0] raddr_in,
  output [63:0] rdata_out); endmodule
"""


def renamed_copy(source, name, out, patch=None):
    text = source.read_text()
    if patch:
        plain = out.with_suffix(".orig")
        plain.write_text(text)
        result = subprocess.run(["patch", "-s", "--no-backup-if-mismatch", "-o", str(out), str(plain),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"prove_export_equal: {patch} does not apply\n{result.stdout}{result.stderr}")
        text = out.read_text()
    text, count = re.subn(r"^module ffe_export\b", f"module {name}", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"prove_export_equal: no module ffe_export in {source}")
    out.write_text(text)
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=pathlib.Path, required=True, help="earlier ffe_export.sv")
    parser.add_argument("--patch", type=pathlib.Path, help="change against rtl/ffe_export.sv")
    parser.add_argument("--expect", choices=["equal", "differs"], required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args(argv)

    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    reference = renamed_copy(args.reference.resolve(), "ffe_export_reference", work / "reference.sv")
    changed = renamed_copy(ROOT / "rtl" / "ffe_export.sv", "ffe_export_changed", work / "changed.sv",
                           args.patch)
    (work / "regfile.sv").write_text(REGFILE_VIEW)

    # Registers pair by name, so every other net name is hidden before the match. A register's
    # next state is then proved from equal register values and inputs alone, in one clock.
    sources = [str(ROOT / "rtl" / name) for name in SOURCES]
    script = work / "prove.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {ROOT / 'formal' / 'cells.sv'} {work / 'regfile.sv'}",
        "read_slang --ignore-assertions --top ffe_export_reference --top ffe_export_changed "
        + " ".join(sources + [str(reference), str(changed)]),
        "setattr -mod -unset top *",
        "proc",
        "flatten",
        "opt_clean",
        "select -set state t:$*dff* %x:+[Q] w:* %i",
        "rename -hide w:* i:* %d o:* %d @state %d",
        "equiv_make ffe_export_reference ffe_export_changed equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 1",
        "equiv_status",
    ]) + "\n")
    log = work / "prove.log"
    with open(work / "prove.out", "w") as handle:
        result = subprocess.run(["yosys", "-l", str(log), "-s", str(script)], cwd=work,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"prove_export_equal: yosys failed, see {log}")

    text = log.read_text()
    status = text[text.rindex("Executing EQUIV_STATUS"):]
    total = re.search(r"Found (\d+) \$equiv cells", status)
    unproven = sorted(set(re.findall(r"Unproven \$equiv \S+: \\(\S+?)_gold\b", status)))
    if total is None:
        raise SystemExit(f"prove_export_equal: no equivalence status in {log}")
    verdict = "equal" if "Equivalence successfully proven" in status else "differs"
    name = args.patch.name if args.patch else "no change"
    detail = f"{total.group(1)} register and output bits compared"
    if verdict == "differs":
        detail += "; unproven: " + (", ".join(unproven) or "see " + str(log))
    print(f"{name}: {verdict}: {detail}")
    if verdict != args.expect:
        print(f"{name}: FAIL, expected {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
