"""Current that a partition draws at each landing point, from its own sign-off IR run.

The partition's sign-off run feeds each supply net only at the landing points of the top's M7
straps (its [power] sources). Each landing feeds the grid at the M6 node nearest to it (the
M6 nodes of a strap stand 0.64 um apart, at the M5-to-M6 vias). The current that enters the
partition's grid at a landing is the sum of the currents in the wire pieces that leave that
node, read from the run's per-piece current file (ir/NET.current.csv).

The script fails when a landing has no M6 node within 0.64 um, when the file has a line it
cannot read, or when the landings' currents do not add up to the partition's power over the
supply within 1%.

Usage: landing_currents.py SOURCES_TOML CURRENT_CSV NET POWER_W VOLTS OUT_CSV
"""
import csv
import math
import sys
import tomllib

NEAREST_NODE_UM = 0.64
TOLERANCE = 0.01
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
          "Node1 X location", "Node1 Y location", "Current"]


def read_pieces(current_csv):
    pieces = []
    with open(current_csv, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:7] != HEADER:
            sys.exit(f"landing currents: {current_csv}: unexpected header {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                node0 = (row[0], float(row[1]), float(row[2]))
                node1 = (row[3], float(row[4]), float(row[5]))
                amperes = float(row[6])
            except (ValueError, IndexError):
                sys.exit(f"landing currents: {current_csv}:{line_number}: unreadable line {row}")
            pieces.append((node0, node1, amperes))
    return pieces


def main():
    sources_toml, current_csv, net, power_w, volts, out_csv = sys.argv[1:7]
    power_w = float(power_w)
    volts = float(volts)
    with open(sources_toml, "rb") as handle:
        points = tomllib.load(handle)["power"]["sources"][net]
    landings = [(float(x), float(y)) for layer, x, y in points if layer == "M6"]
    if not landings or len(landings) != len(points):
        sys.exit(f"landing currents: {net}: no source points, or one not on M6")

    pieces = read_pieces(current_csv)

    # M6 nodes, bucketed by whole microns
    buckets = {}
    for node0, node1, _ in pieces:
        for layer, x, y in (node0, node1):
            if layer == "M6":
                buckets.setdefault((math.floor(x), math.floor(y)), set()).add((layer, x, y))

    # the node nearest each landing
    landing_node = {}
    for index, (x, y) in enumerate(landings):
        best = None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for node in buckets.get((math.floor(x) + dx, math.floor(y) + dy), ()):
                    distance = math.hypot(node[1] - x, node[2] - y)
                    if best is None or distance < best[0]:
                        best = (distance, node)
        if best is None or best[0] > NEAREST_NODE_UM:
            sys.exit(f"landing currents: {net}: landing ({x}, {y}) has no M6 node within {NEAREST_NODE_UM} um")
        if best[1] in landing_node:
            sys.exit(f"landing currents: {net}: two landings share the node {best[1]}")
        landing_node[best[1]] = index

    # a piece with one end on a landing's node and the other end elsewhere carries its current
    currents = [0.0] * len(landings)
    for node0, node1, amperes in pieces:
        index0 = landing_node.get(node0)
        index1 = landing_node.get(node1)
        if index0 is not None and index1 is None:
            currents[index0] += amperes
        if index1 is not None and index0 is None:
            currents[index1] += amperes

    total = sum(currents)
    expected = power_w / volts
    print(f"landing currents: {net}: {len(landings)} landings, {total * 1e3:.3f} mA in all, "
          f"{expected * 1e3:.3f} mA expected from {power_w * 1e3:.3f} mW at {volts} V")
    if abs(total - expected) > TOLERANCE * expected:
        sys.exit(f"landing currents: {net}: the landings' currents miss the partition's current by more than 1%")
    with open(out_csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x_um", "y_um", "current_a"])
        for (x, y), amperes in zip(landings, currents):
            writer.writerow([f"{x:.3f}", f"{y:.3f}", f"{amperes:.6e}"])


if __name__ == "__main__":
    main()
