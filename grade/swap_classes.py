#!/usr/bin/env python3
# ============================================================================
# swap_classes.py  The grade's swaps by path class
# ============================================================================
import argparse
import collections
import sys

CLASSES = ["macro_to_macro", "port_to_gate", "reset_to_gate", "broadcast_address", "other"]


def read_rows(path, columns):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            sys.exit(f"swap_classes: {path} has header {header}, expected {columns}")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if len(fields) != len(header):
                sys.exit(f"swap_classes: {path} line {number} has {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set")
    parser.add_argument("cells")
    parser.add_argument("--out")
    args = parser.parse_args()

    swaps = read_rows(args.set, ["instance", "master", "twin", "output"])
    cells = read_rows(args.cells, ["instance", "master", "twin", "output", "class"])
    class_of = {row["instance"]: row["class"] for row in cells}

    counts = collections.Counter()
    flavors = collections.defaultdict(collections.Counter)
    missing = []
    for row in swaps:
        name = row["instance"]
        if name not in class_of:
            missing.append(name)
            continue
        if class_of[name] not in CLASSES:
            sys.exit(f"swap_classes: {name} has an unknown class {class_of[name]}")
        counts[class_of[name]] += 1
        flavors[class_of[name]]["LVT" if row["master"].endswith("_L") else "RVT"] += 1
    if missing:
        sys.exit(f"swap_classes: {len(missing)} swapped cells have no class, first {missing[0]}")

    print(f"{'class':18s} {'swaps':>6s} {'LVT':>5s} {'RVT':>5s}")
    for name in CLASSES:
        print(f"{name:18s} {counts[name]:6d} {flavors[name]['LVT']:5d} {flavors[name]['RVT']:5d}")
    print(f"{'all':18s} {sum(counts.values()):6d} "
          f"{sum(f['LVT'] for f in flavors.values()):5d} {sum(f['RVT'] for f in flavors.values()):5d}")

    # Set with its classes, for grade/paths_image.tcl
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("instance\tmaster\ttwin\toutput\tclass\n")
            for row in swaps:
                handle.write("\t".join([row["instance"], row["master"], row["twin"], row["output"],
                                        class_of[row["instance"]]]) + "\n")


if __name__ == "__main__":
    main()
