#!/usr/bin/env python3

import argparse
import bisect
import csv
import math
import re
import statistics
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE_UM = 0.001
MATCH_PCT = 1.0                    # the solver's log gives its power to three digits


def fail(message):
    print("SUPPLY MAP FAIL: %s" % message)
    sys.exit(1)


def existing(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail("%s is missing or empty" % path)
    return path


# ABSTRACT
# Every RECT of a supply pin, each one a place where the next level draws the
# block's current. With --pitch, each shape is cut further at that pitch along
# its length, counted from the block's origin.
def read_pieces(lef, net, pitch):
    text = existing(lef).read_text()
    match = re.search(r"^\s*PIN %s\s*\n(.*?)^\s*END %s\s*$" % (net, net), text, re.S | re.M)
    if not match:
        fail("%s has no pin %s" % (lef, net))
    pieces = []
    shapes = 0
    layer = None
    for line in match.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            continue
        if not re.match(r"\s*RECT\b", line):
            continue
        found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$", line)
        if not found or layer is None:
            fail("%s, pin %s: unparsed line '%s'" % (lef, net, line.strip()))
        box = [float(value) for value in found.groups()]
        shapes += 1
        pieces.extend(cut(layer, box, pitch))
    if not pieces:
        fail("%s, pin %s: no shapes" % (lef, net))
    return pieces, shapes


def cut(layer, box, pitch):
    x0, y0, x1, y1 = box
    if not pitch:
        return [(layer, x0, y0, x1, y1)]
    vertical = y1 - y0 >= x1 - x0
    low, high = (y0, y1) if vertical else (x0, x1)
    edges = [low]
    step = (math.floor(low / pitch + TOLERANCE_UM) + 1) * pitch
    while step < high - TOLERANCE_UM:
        edges.append(step)
        step += pitch
    edges.append(high)
    if vertical:
        return [(layer, x0, a, x1, b) for a, b in zip(edges, edges[1:])]
    return [(layer, a, y0, b, y1) for a, b in zip(edges, edges[1:])]


# SOLVER LOG
# The net's total current, to check that the map accounts for all of it. A
# ground net's log gives 0 V, so the supply is the highest that any net's
# log of the run gives.
def expected_current(folder, net):
    text = existing(folder / ("%s.log" % net)).read_text()
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    if not power:
        fail("%s gives no total power" % (folder / ("%s.log" % net)))
    volts = [float(value) for log in folder.glob("*.log")
             for value in re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)]
    if not volts or max(volts) <= 0:
        fail("no solver log in %s gives a supply voltage" % folder)
    return float(power.group(1)) / max(volts)


# CURRENT MAP
# The solver's current in every via that lands on a pin layer, given to the
# pin shape under it. Current along the pin layer itself is left out: in the
# block's own analysis its pins are the ideal sources.
def read_vias(path, layers):
    vias = []
    with existing(path).open(newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != HEADER:
            fail("%s: unexpected header" % path)
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                fail("%s line %d: unparsed '%s'" % (path, number, ",".join(row)))
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                fail("%s line %d: unparsed '%s'" % (path, number, ",".join(row)))
            if not math.isfinite(current):
                fail("%s line %d: current '%s'" % (path, number, row[6]))
            if first[0] == second[0]:
                continue
            for node in (first, second):
                if node[0] in layers:
                    vias.append((node[0], node[1], node[2], abs(current)))
    return vias


def along(piece, layer, x, y):
    # Distance along the piece's strap, or None when the point is off the
    # strap's width or on another layer
    name, x0, y0, x1, y1 = piece
    if name != layer:
        return None
    if y1 - y0 >= x1 - x0:
        across, low, high, position = (x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM), y0, y1, y
    else:
        across, low, high, position = (y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM), x0, x1, x
    if not across:
        return None
    return max(low - position, 0.0, position - high)


def attribute(pieces, vias):
    # A via goes to the piece under it, or to the nearest piece along the same
    # strap; one on the edge between two pieces is shared by both
    order = sorted(range(len(pieces)), key=lambda k: pieces[k][1])
    lefts = [pieces[k][1] for k in order]
    widest = max(min(p[3] - p[1], p[4] - p[2]) for p in pieces)
    currents = [0.0] * len(pieces)
    outside = 0
    for layer, x, y, current in vias:
        start = bisect.bisect_left(lefts, x - widest - TOLERANCE_UM)
        stop = bisect.bisect_right(lefts, x + TOLERANCE_UM)
        near = [(along(pieces[k], layer, x, y), k) for k in order[start:stop]]
        near = [item for item in near if item[0] is not None]
        if not near:
            near = [(along(pieces[k], layer, x, y), k) for k in order]
            near = [item for item in near if item[0] is not None]
        if not near:
            fail("a via at %s (%.3f, %.3f) um lies on no supply strap of the abstract; "
                 "the run and the abstract may be of different layouts" % (layer, x, y))
        best = min(item[0] for item in near)
        owners = [k for gap, k in near if gap <= best + TOLERANCE_UM]
        if best > TOLERANCE_UM:
            outside += 1
        for k in owners:
            currents[k] += current / len(owners)
    return currents, outside


def summary(net, pieces, currents, total, outside, shapes):
    share = total / len(pieces)
    largest = max(range(len(pieces)), key=lambda k: abs(currents[k] - share))
    difference = currents[largest] - share
    deciles = statistics.quantiles(currents, n=10) if len(currents) > 1 else currents
    layer, x0, y0, x1, y1 = pieces[largest]
    line = ("%s  %d pieces  %.2f mA  equal share %.3f mA  measured %.3f to %.3f mA "
            "(p10 %.3f, median %.3f, p90 %.3f)  largest difference %+.3f mA (%+.0f%%) at %s x %.3f-%.3f y %.3f-%.3f"
            "  %d of %d pieces under half the share, %d over twice it, %d vias off the pieces"
            % (net, len(pieces), total * 1e3, share * 1e3, min(currents) * 1e3, max(currents) * 1e3,
               deciles[0] * 1e3, statistics.median(currents) * 1e3, deciles[-1] * 1e3,
               difference * 1e3, 100 * difference / share, layer, x0, x1, y0, y1,
               sum(1 for c in currents if c < share / 2), len(pieces), sum(1 for c in currents if c > 2 * share),
               outside))

    # Cut shapes are also summed back to whole straps
    if shapes != len(pieces):
        straps = {}
        for piece, current in zip(pieces, currents):
            vertical = piece[4] - piece[2] >= piece[3] - piece[1]
            key = (piece[0], piece[1], piece[3]) if vertical else (piece[0], piece[2], piece[4])
            straps[key] = straps.get(key, 0.0) + current
        line += "  %d shapes, %.3f to %.3f mA each" % (len(straps), min(straps.values()) * 1e3, max(straps.values()) * 1e3)
    print(line)


def main():
    parser = argparse.ArgumentParser(description="the current under each supply pin piece of a block's abstract, "
                                     "from the block's own sign-off drop analysis")
    parser.add_argument("run", type=Path, help="the block's sign-off run folder (ir/NET.current.csv, ir/NET.log)")
    parser.add_argument("abstract", type=Path, help="the block's LEF abstract")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, default=0.0,
                        help="cut every supply shape at this pitch in um (default: the abstract's shapes)")
    parser.add_argument("--output", type=Path, help="CSV of every piece with its current")
    args = parser.parse_args()

    rows = []
    for net in args.nets:
        pieces, shapes = read_pieces(args.abstract, net, args.pitch)
        total = expected_current(args.run / "ir", net)
        vias = read_vias(args.run / "ir" / ("%s.current.csv" % net), {piece[0] for piece in pieces})
        if not vias:
            fail("%s: no via lands on the pin layers %s" % (net, ", ".join(sorted({p[0] for p in pieces}))))
        currents, outside = attribute(pieces, vias)
        mapped = sum(currents)
        if mapped <= 0 or abs(mapped - total) > total * MATCH_PCT / 100:
            fail("%s: the map holds %.3f mA, the solver's total is %.3f mA" % (net, mapped * 1e3, total * 1e3))
        summary(net, pieces, currents, mapped, outside, shapes)
        share = mapped / len(pieces)
        rows += [[net, piece[0], *("%.3f" % value for value in piece[1:]), "%.6e" % current, "%.6e" % share]
                 for piece, current in zip(pieces, currents)]

    if args.output:
        with args.output.open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um", "current_a", "equal_share_a"])
            writer.writerows(rows)


if __name__ == "__main__":
    main()
