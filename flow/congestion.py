#!/usr/bin/env python3
# ============================================================================
# congestion.py  routing demand estimate of a placed netlist
# ============================================================================
"""Routing demand estimate (RUDY) of a placed nextpnr netlist.

Each net's half-perimeter length is spread over the tiles of its bounding
box, weighted for fan-out. Nets above --max-fanout sinks (clocks, resets,
constants) are left out. A netlist without placed cells fails.
"""

import argparse
import collections
import csv
import json
import math
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
WIDTH, HEIGHT = 128, 97


def load(path):
    design = json.load(open(path))
    module = max(design["modules"].values(), key=lambda m: len(m.get("cells", {})))
    pins = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if bel else None
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((x, y))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = name
    return pins, names


def group(name, depth):
    name = name.replace("\\", "")
    name = re.sub(r"\[\d+\]", "[]", name)
    return ".".join(name.split(".")[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--max-fanout", type=int, default=500)
    parser.add_argument("--window", help="x0,x1,y0,y1: list the nets loading this window")
    parser.add_argument("--depth", type=int, default=5, help="hierarchy levels for --window groups")
    parser.add_argument("--heatmap", help="router2 heat_congestion_by_coordinate CSV")
    arguments = parser.parse_args()

    pins, names = load(arguments.netlist)
    if not pins:
        print("congestion: no placed cell in %s" % arguments.netlist)
        return 1

    demand = [[0.0] * HEIGHT for _ in range(WIDTH)]
    window = [int(v) for v in arguments.window.split(",")] if arguments.window else None
    loads = collections.Counter()
    left_out = 0
    for bit, points in pins.items():
        if len(points) < 2:
            continue
        if len(points) > arguments.max_fanout:
            left_out += 1
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        w, h = x1 - x0 + 1, y1 - y0 + 1
        weight = 1.0 if len(points) <= 3 else 1.0 + 0.3 * math.log(len(points) - 2)
        per_tile = weight * (w + h) / (w * h)
        for x in range(x0, x1 + 1):
            column = demand[x]
            for y in range(y0, y1 + 1):
                column[y] += per_tile
        if window:
            ox = min(x1, window[1]) - max(x0, window[0]) + 1
            oy = min(y1, window[3]) - max(y0, window[2]) + 1
            if ox > 0 and oy > 0:
                loads[group(names.get(bit, "?"), arguments.depth)] += per_tile * ox * oy

    values = sorted(v for column in demand for v in column)
    count = len(values)
    print("nets left out (fan-out above %d): %d" % (arguments.max_fanout, left_out))
    print("tile demand: peak %.0f, 99th percentile %.0f, 90th %.0f, mean %.1f"
          % (values[-1], values[int(0.99 * count)], values[int(0.90 * count)], sum(values) / count))
    print("mean demand per 8 x 8 tiles (columns X 0 to 127, rows Y 0 to 96):")
    for y in range(0, HEIGHT, 8):
        row = []
        for x in range(0, WIDTH, 8):
            block = [demand[i][j] for i in range(x, min(x + 8, WIDTH)) for j in range(y, min(y + 8, HEIGHT))]
            row.append("%4d" % (sum(block) / len(block)))
        print("  Y%-3d" % y + " ".join(row))

    if window:
        total = sum(loads.values())
        print("window X %d-%d, Y %d-%d: demand %.0f" % (window[0], window[1], window[2], window[3], total))
        for name, value in loads.most_common(25):
            print("  %-70s %7.0f %5.1f%%" % (name, value, 100.0 * value / total))

    if arguments.heatmap:
        heat = [[float(v) for v in row if v != ""] for row in csv.reader(open(arguments.heatmap))]
        if len(heat) != WIDTH or any(len(row) != HEIGHT for row in heat):
            print("congestion: heat map %s is not %d x %d" % (arguments.heatmap, WIDTH, HEIGHT))
            return 1
        a = [demand[x][y] for x in range(WIDTH) for y in range(HEIGHT)]
        b = [heat[x][y] for x in range(WIDTH) for y in range(HEIGHT)]
        ma, mb = sum(a) / len(a), sum(b) / len(b)
        cov = sum((p - ma) * (q - mb) for p, q in zip(a, b))
        va = math.sqrt(sum((p - ma) ** 2 for p in a))
        vb = math.sqrt(sum((q - mb) ** 2 for q in b))
        print("correlation with the router2 congestion map: %.2f" % (cov / (va * vb) if va and vb else 0.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
