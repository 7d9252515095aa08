#!/usr/bin/env python3
"""Patched copy of the design for a functional change.

Copies the design description and the files it names (RTL, bench, bench data) into a folder, applies the change's patches to the copy in the order given, and writes the
copy's design description, whose paths lead into the copy. The project's own files are
never changed. Stops when a patch does not apply cleanly or touches a file outside the copy.
"""
import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def copy_item(root, out, rel):
    src = root / rel
    dst = out / rel
    if src.is_dir():
        shutil.copytree(src, dst, dirs_exist_ok=True)
    elif src.is_file():
        dst.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(src, dst)
    else:
        raise SystemExit(f"eco_copy: {rel} named in the design description does not exist")


def patched_files(patch_text):
    names = []
    for line in patch_text.splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            if name.startswith("b/"):
                name = name[2:]
            names.append(name)
    return names


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", action="append", default=[], help="patch, applied in order with -p1")
    parser.add_argument("--extra", action="append", default=[], help="further file or folder to copy")
    parser.add_argument("--out", required=True, help="folder of the copy: its src/ is emptied first, the rest is kept")
    args = parser.parse_args(argv)

    root = pathlib.Path(".").resolve()
    out = pathlib.Path(args.out)
    src = out / "src"
    if src.exists():
        shutil.rmtree(src)
    src.mkdir(parents=True)

    # the description travels with the copy, so that a patch can add a bench run
    copy_item(root, src, args.design)
    design = json.loads((root / args.design).read_text())
    bench = design.get("bench", {})
    items = list(design["files"]) + list(design.get("inc", []))
    items += list(bench.get("files", [])) + list(bench.get("inc", [])) + list(bench.get("data", []))
    items += list(args.extra)
    for rel in dict.fromkeys(items):
        copy_item(root, src, rel)

    for patch in args.patch:
        text = pathlib.Path(patch).read_text()
        for name in patched_files(text):
            if name.startswith("/") or ".." in pathlib.PurePosixPath(name).parts:
                raise SystemExit(f"eco_copy: {patch} touches {name}, outside the copy")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", str(src),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            raise SystemExit(f"eco_copy: {patch} does not apply cleanly to the copy")

    # paths stay as given (relative to the project root), also through a linked build folder
    prefix = str(src)
    design = json.loads((src / args.design).read_text())
    bench = design.get("bench", {})

    def moved(paths):
        return [f"{prefix}/{p}" for p in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc", []))
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = moved(bench[key])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(set(items))} items copied to {src}, {len(args.patch)} patches applied, "
          f"design description {out / 'design.json'}")


if __name__ == "__main__":
    main()
