#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Die windows reached by several drc draws
# ============================================================================
import argparse
import glob
import json
import math
import pathlib
import re
import sys

# klayout, from the kit's Python ($PYTHON_EXE)
import klayout.db as db

WINDOW_UM = 10.0
CLIP_UM = 12.5


def window_center(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()

    # The die boundary and long straps span more than a window, so the clip is
    # the widest layer extent that still fits in one window with its border.
    best = None
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > CLIP_UM or box.height() > CLIP_UM:
            continue
        if best is None or box.area() > best.area():
            best = box
    return best.center() if best else None


def read_boxes(path):
    boxes = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "BOX":
            continue
        if len(fields) != 7:
            sys.exit(f"drc_windows: unparsed line in {path}: {line}")
        boxes.append(tuple(float(value) for value in fields[3:7]))
    if not boxes:
        sys.exit(f"drc_windows: no BOX line in {path}")
    return boxes


def covered_share(boxes, left, bottom, right, top, steps=50):
    # sampled on a grid, since macros and their halos overlap
    inside = 0
    for i in range(steps):
        x = left + (i + 0.5) * (right - left) / steps
        for j in range(steps):
            y = bottom + (j + 0.5) * (top - bottom) / steps
            inside += any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
    return inside / (steps * steps)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--boxes", help="BOX lines of scripts/macro_boxes.tcl")
    parser.add_argument("--watch", action="append", default=[], metavar="COLUMN,ROW",
                        help="window that must be reached, from the southwest")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    width, height = args.die
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    pitch_x = width / columns
    pitch_y = height / rows
    watched = {}
    for text in args.watch:
        match = re.fullmatch(r"(\d+),(\d+)", text)
        if not match:
            sys.exit(f"drc_windows: unparsed window {text}")
        window = (int(match.group(1)), int(match.group(2)))
        if window[0] >= columns or window[1] >= rows:
            sys.exit(f"drc_windows: window {text} lies outside the grid of {columns} x {rows}")
        watched[window] = None
    reached = set()
    failed = []

    print(f"grid {columns} x {rows} = {columns * rows} windows, pitch {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"{'run':<28} {'verdict':<8} {'windows':>7} {'new':>4} {'union':>5}")

    for run in args.runs:
        folder = pathlib.Path(run)
        report = folder / "report.json"
        if not report.is_file():
            sys.exit(f"drc_windows: no report.json in {run}")
        check = json.loads(report.read_text())["checks"].get("drc", {})
        status = check.get("status", "missing")
        notes = " ".join(check.get("notes", []))
        drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not drawn:
            sys.exit(f"drc_windows: {run} names no window count")
        if int(drawn.group(2)) != columns * rows:
            sys.exit(f"drc_windows: {run} has {drawn.group(2)} windows, the grid {columns * rows}")

        gds = sorted(glob.glob(str(folder / "drc" / "window*.gds")))
        if len(gds) != int(drawn.group(1)):
            sys.exit(f"drc_windows: {run} drew {drawn.group(1)} windows, {len(gds)} clips found")

        cells = set()
        for path in gds:
            center = window_center(path)
            if center is None:
                sys.exit(f"drc_windows: {path} has no layer that fits one window")
            column = min(int(center.x / pitch_x), columns - 1)
            row = min(int(center.y / pitch_y), rows - 1)
            cells.add((column, row))
        if len(cells) != len(gds):
            sys.exit(f"drc_windows: {run} maps {len(gds)} clips to {len(cells)} windows")

        new = cells - reached
        reached |= cells
        for window in new & watched.keys():
            watched[window] = folder.name
        if status != "pass":
            failed.append(run)
        print(f"{folder.name:<28} {status:<8} {len(cells):>7} {len(new):>4} {len(reached):>5}")

    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - reached)
    print(f"windows reached: {len(reached)} of {columns * rows}")
    print("not reached (column, row from the southwest): "
          + (", ".join(f"({c},{r})" for c, r in missing) if missing else "none"))
    if args.boxes and missing:
        boxes = read_boxes(args.boxes)
        shares = {(c, r): covered_share(boxes, c * pitch_x, r * pitch_y, (c + 1) * pitch_x, (r + 1) * pitch_y)
                  for c, r in missing}
        for bar in (0.9, 0.5):
            print(f"not reached, at least {bar:.0%} under macros and blockages: "
                  f"{sum(share >= bar for share in shares.values())} of {len(missing)}")
        print("not reached, less than 50 % under them: "
              + (", ".join(f"({c},{r}) {shares[(c, r)]:.0%}" for c, r in missing if shares[(c, r)] < 0.5) or "none"))
    for (column, row), run in watched.items():
        print(f"watched ({column},{row}): " + (f"reached in {run}" if run else "not reached"))
    if failed:
        print(f"drc not passed in: {', '.join(failed)}")
        sys.exit(1)
    # Exit 3, not 1, while a watched window is not reached, so that make
    # drc-review-1.2 draws another seed instead of stopping.
    if None in watched.values():
        sys.exit(3)


if __name__ == "__main__":
    main()
