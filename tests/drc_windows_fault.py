#!/usr/bin/env python3
# ============================================================================
# drc_windows_fault.py  scripts/drc_windows.py on made-up drc folders
# ============================================================================
# Runs under the kit's Python: $PYTHON_EXE tests/drc_windows_fault.py
import json
import pathlib
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drc_windows.py"


def clip(path, x, y):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("m2l")
    layer = layout.layer(25, 0)
    top.shapes(layer).insert(db.DBox(x - 5.0, y - 5.0, x + 5.0, y + 5.0))
    layout.write(str(path))


def run_folder(base, name, status, note, centers):
    folder = base / name
    (folder / "drc").mkdir(parents=True)
    checks = {"drc": {"status": status, "notes": [note] if note else []}}
    (folder / "report.json").write_text(json.dumps({"checks": checks}))
    for number, (x, y) in enumerate(centers):
        clip(folder / "drc" / f"window{number}.gds", x, y)
    return folder


def main():
    cases = []
    with tempfile.TemporaryDirectory() as scratch:
        base = pathlib.Path(scratch)
        note = "the deck ran on 2 of the die's 204 windows; --seed draws others"
        good = run_folder(base, "good", "pass", note, [(5.0, 5.0), (100.0, 60.0)])
        again = run_folder(base, "again", "pass", note, [(5.0, 5.0), (160.0, 110.0)])
        cases.append(("two passing draws", [good, again], 0, "windows reached: 3 of 204"))
        cases.append(("a draw that failed", [good, run_folder(base, "failed", "fail", note, [(5.0, 5.0), (50.0, 50.0)])], 1, "drc not passed in"))
        cases.append(("a clip missing", [run_folder(base, "short", "pass", note, [(5.0, 5.0)])], 1, "clips found"))
        cases.append(("no window note", [run_folder(base, "silent", "pass", "", [(5.0, 5.0), (50.0, 50.0)])], 1, "names no window count"))
        cases.append(("two clips in one window", [run_folder(base, "twice", "pass", note, [(5.0, 5.0), (6.0, 6.0)])], 1, "maps 2 clips to 1 windows"))
        cases.append(("another grid", [run_folder(base, "grid", "pass", note.replace("204", "210"), [(5.0, 5.0), (50.0, 50.0)])], 1, "the grid 204"))

        good_boxes = base / "good_boxes.txt"
        good_boxes.write_text("BOX macro ram 0.0 0.0 20.0 118.53\n")
        bad_boxes = base / "bad_boxes.txt"
        bad_boxes.write_text("BOX macro ram 0.0 0.0 20.0\n")
        cases.append(("windows under a macro", [good, again, "--boxes", good_boxes], 0,
                      "at least 90% under macros and blockages: 23 of 201"))
        cases.append(("a box line cut short", [good, again, "--boxes", bad_boxes], 1, "unparsed line"))

        cases.append(("watched windows reached", [good, again, "--watch", "0,0", "--watch", "16,11"], 0,
                      "watched (16,11): reached in again"))
        cases.append(("a watched window not reached", [good, again, "--watch", "0,0", "--watch", "0,11"], 3,
                      "watched (0,11): not reached"))
        cases.append(("a watched window off the grid", [good, "--watch", "17,0"], 1, "outside the grid"))
        cases.append(("a watched window unparsed", [good, "--watch", "0;11"], 1, "unparsed window"))
        cases.append(("a failed draw before a watch", [good, base / "failed", "--watch", "0,11"], 1, "drc not passed in"))

        failures = 0
        for name, folders, expected, text in cases:
            result = subprocess.run([sys.executable, str(SCRIPT), "--die", "165.888", "118.53", *map(str, folders)],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            ok = result.returncode == expected and text in output
            failures += not ok
            print(f"{'ok  ' if ok else 'MISS'} {name}: exit {result.returncode}, expected {expected}")
            if not ok:
                print(output)

    print(f"{len(cases) - failures} of {len(cases)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
