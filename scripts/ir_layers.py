#!/usr/bin/env python3
# ============================================================================
# ir_layers.py  Drop at one cell split by layer (diagnostic)
# ============================================================================
"""Split the static drop at a cell into its parts along the grid.

Reads the resistive network that scripts/ir_split.tcl wrote (M2L_IR_SPICE)
and the cell terminal voltages of the same solve, holds every terminal at its
solved voltage and every M9 node inside a feed point at 0 V (VSS) or the
supply (VDD), solves the rest of the network, and prints the voltage at the
grid node of each layer nearest to the named cell.

    python3 scripts/ir_layers.py STEM NET CELL
"""

import collections
import csv
import re
import sys

import numpy
import scipy.sparse
import scipy.sparse.linalg

SUPPLY = 0.7
NODE = re.compile(r"^(?:ITerm)?Node_(\w+?)_(-?\d+)_(-?\d+)$")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    stem, net, cell = sys.argv[1:]

    index = {}
    names = []
    rows, cols, conductance = [], [], []

    def node(name):
        if name not in index:
            index[name] = len(names)
            names.append(name)
        return index[name]

    resistors = 0
    with open(stem + ".sp") as deck:
        for line in deck:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                sys.exit("ir_layers: unparsed line: " + line.strip())
            a, b = node(fields[1]), node(fields[2])
            g = 1.0 / max(float(fields[3][2:]), 1e-9)
            rows += [a, b, a, b]
            cols += [a, b, b, a]
            conductance += [g, g, -g, -g]
            resistors += 1
    if resistors == 0:
        sys.exit("ir_layers: no resistors in " + stem + ".sp")

    size = len(names)
    matrix = scipy.sparse.csr_matrix((conductance, (rows, cols)), shape=(size, size))

    # Terminal voltages of the solve, by location
    fixed = {}
    cell_at = None
    with open(stem + ".voltage.csv") as table:
        for row in csv.DictReader(table):
            x = round(float(row["X location"]) * 1000)
            y = round(float(row["Y location"]) * 1000)
            key = "ITermNode_%s_%d_%d" % (row["Layer"], x, y)
            if key in index:
                fixed[index[key]] = float(row["Voltage"])
            if row["Instance"].replace("\\", "") == cell and cell_at is None:
                cell_at = (x, y, float(row["Voltage"]))
    if cell_at is None:
        sys.exit("ir_layers: no cell " + cell)
    if len(fixed) < 1000:
        sys.exit("ir_layers: only %d terminals matched the network" % len(fixed))

    # Feed points: squares of 1.69 um on M9 from the sources list of the log
    sources = []
    with open(stem + ".sources") as listing:
        for line in listing:
            fields = line.split()
            if len(fields) != 4:
                sys.exit("ir_layers: unparsed source line: " + line.strip())
            sources.append(tuple(int(v) for v in fields))
    feed = SUPPLY if net == "VDD" else 0.0
    fed = 0
    for name, number in index.items():
        match = NODE.match(name)
        if not match or match.group(1) != "M9":
            continue
        x, y = int(match.group(2)), int(match.group(3))
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in sources):
            fixed[number] = feed
            fed += 1
    if fed == 0:
        sys.exit("ir_layers: no M9 node inside a feed point")

    known = numpy.zeros(size, dtype=bool)
    values = numpy.zeros(size)
    for number, value in fixed.items():
        known[number] = True
        values[number] = value
    free = numpy.flatnonzero(~known)
    held = numpy.flatnonzero(known)
    a = matrix[free][:, free].tocsc()
    b = -matrix[free][:, held] @ values[held]
    values[free] = scipy.sparse.linalg.spsolve(a, b)

    # Nearest node of each layer to the cell
    best = collections.OrderedDict()
    x0, y0, terminal = cell_at
    for name, number in index.items():
        match = NODE.match(name)
        if not match or name.startswith("ITerm"):
            continue
        layer = match.group(1)
        distance = abs(int(match.group(2)) - x0) + abs(int(match.group(3)) - y0)
        if layer not in best or distance < best[layer][0]:
            best[layer] = (distance, values[number], name)

    def drop(volts):
        return (SUPPLY - volts) if net == "VDD" else volts

    print("IR_LAYERS net=%s cell=%s at (%.3f, %.3f) terminal_mv=%.2f nodes=%d resistors=%d fed=%d"
          % (net, cell, x0 / 1000, y0 / 1000, drop(terminal) * 1000, size, resistors, fed))
    for layer in sorted(best, key=lambda name: -int(re.sub(r"\D", "", name) or 0)):
        distance, volts, name = best[layer]
        print("  %-4s drop_mv=%6.2f  node %s (%.2f um away)" % (layer, drop(volts) * 1000, name, distance / 1000))


if __name__ == "__main__":
    main()
