#!/usr/bin/env python3
# ============================================================================
# apply.py  Patched copy of the design for an ECO
# ============================================================================
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "tests", "sim", "scripts", "model", "constraints", "doc", "design.json"]


def prefixed(value, prefix):
    if isinstance(value, str) and not value.startswith(("/", "+")):
        return f"{prefix}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    out = pathlib.Path(args.out)
    if out.is_absolute():
        sys.exit("apply: --out must be relative to the project root")
    target = root / out
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)

    for name in COPIED:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, target / name)
        else:
            shutil.copy2(source, target / name)

    # Patches for patch -p1, in the order given
    for patch in args.patches:
        with open(root / patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s"],
                                    cwd=target, stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"apply: {patch} does not apply\n{result.stdout}{result.stderr}")
        rejects = list(target.rglob("*.rej"))
        if rejects:
            sys.exit(f"apply: {patch} left rejects: {rejects}")

    # Paths in design.json count from the project root, so the copy's own
    # design names its files under the copy. The bench's vectors are not
    # patched and stay where they are, because the bench opens them by a
    # path relative to its run folder. The flow's settings and constraints
    # are those of 1.0 and stay where they are too.
    design_file = target / "design.json"
    design = json.loads(design_file.read_text())
    prefix = out.as_posix()
    design["files"] = [prefixed(path, prefix) for path in design["files"]]
    design["inc"] = [prefixed(path, prefix) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefixed(path, prefix) for path in bench["files"]]
    bench["inc"] = [prefixed(path, prefix) for path in bench.get("inc", [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = prefixed(design[key], prefix)
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"apply: {len(args.patches)} patches applied in {prefix}")


if __name__ == "__main__":
    main()
