#!/usr/bin/env python3
# ============================================================================
# design_copy.py  Design copy of the m2l_1100 speed grade
# ============================================================================
import argparse
import json
import pathlib
import subprocess
import sys

RELEASE_PATCHES = ["eco/rtl.patch", "eco/bench.patch"]
GRADE_PATCHES = ["grade/bench.patch", "grade/constraints.patch"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent

    # The 1.1 patched copy, then the grade's own patches on top
    command = [sys.executable, str(root / "eco" / "apply.py"), "--out", args.out,
               *RELEASE_PATCHES, *GRADE_PATCHES]
    result = subprocess.run(command, cwd=root)
    if result.returncode != 0:
        sys.exit("design_copy: the patches do not apply")

    # clk period and target, and the grade's own constraints
    design_file = root / args.out / "design.json"
    design = json.loads(design_file.read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("design_copy: design.json has no single clk entry")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    prefix = pathlib.PurePosixPath(args.out).as_posix()
    design["flow"]["sdc"] = [f"{prefix}/{path}" for path in design["flow"]["sdc"]]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_copy: clk at {args.period} ns in {prefix}")


if __name__ == "__main__":
    main()
