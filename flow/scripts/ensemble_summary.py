"""Gcell edges over capacity in each route of the ensemble, at each channel mouth and over the die."""

import argparse
import os
import re
import statistics
import sys

import congestion

GRID_LINE = re.compile(r"^congestion: (\d+) layers, (\d+) x (\d+) gcells")


def fail(message):
    print(f"ensemble: FAIL {message}")
    sys.exit(1)


def read_zone(text):
    name, _, box = text.partition("=")
    try:
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
    except ValueError:
        fail(f"zone {text!r} is not NAME=x0,y0,x1,y1")
    return name, (x0, y0, x1, y1)


def grid_size(log):
    """Layers, columns and rows that the congestion script reports on its last line."""
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    for line in reversed(lines):
        match = GRID_LINE.match(line)
        if match:
            return tuple(int(value) for value in match.groups())
    fail(f"{log} does not end with the size of the gcell table, so the congestion script did not finish")


def count_route(folder, zones):
    """Edges over capacity, the tracks over and the edges in each zone. An edge belongs to the gcell whose row
    holds it (the east side on a horizontal layer, the north side on a vertical one), and it is in a zone when
    that gcell's centre is."""
    gcells = os.path.join(folder, "gcells.txt")
    log = os.path.join(folder, "congestion.log")
    if not os.path.isfile(gcells):
        fail(f"{gcells} is missing")
    layers, columns, rows = grid_size(log)
    grid = congestion.read_gcells(gcells)
    if len(grid) != layers:
        fail(f"{gcells} holds {len(grid)} layers, the congestion script wrote {layers}")
    for layer, cells in grid.items():
        if len(cells) != columns * rows:
            fail(f"{gcells} holds {len(cells)} gcells of {layer}, the congestion script wrote {columns} x {rows}")

    edges = []
    for layer, cells in sorted(grid.items()):
        for (column, row), (box, capacity, usage, _) in sorted(cells.items()):
            if usage > capacity:
                edges.append((layer, column, row, box, int(usage - capacity)))
    excess = sum(edge[4] for edge in edges)
    router = congestion.read_router_table(log)["Total"]["overflow"]
    if excess != router:
        fail(f"{gcells} holds {excess} tracks over capacity, the router's table in {log} {router}")

    inside = {}
    for name, (x0, y0, x1, y1) in zones:
        inside[name] = sum(1 for _, _, _, box, _ in edges
                           if x0 <= (box[0] + box[2]) / 2 < x1 and y0 <= (box[1] + box[3]) / 2 < y1)
    return edges, inside


def read_moves(path):
    moves = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8:
            fail(f"unparsed line of {path}: {line!r}")
        moves[fields[0]] = fields[1]
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True,
                        help="NAME=FOLDER, a folder with one route folder per case")
    parser.add_argument("--cases", required=True, help="route folders of each layout, in order")
    parser.add_argument("--moves", required=True, help="the moved cell of each case")
    parser.add_argument("--zone", action="append", default=[], help="NAME=x0,y0,x1,y1 in um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    zones = [read_zone(text) for text in arguments.zone]
    moves = read_moves(arguments.moves)
    cases = arguments.cases.split()
    names = [name for name, _ in zones]

    detail = []
    summary = []
    for text in arguments.layout:
        layout, _, folder = text.partition("=")
        counts = []
        at_zone = {name: [] for name in names}
        for case in cases:
            edges, inside = count_route(os.path.join(folder, case), zones)
            counts.append(len(edges))
            for name in names:
                at_zone[name].append(inside[name])
            places = " ".join(f"{layer}@{(box[0] + box[2]) / 2:.1f},{(box[1] + box[3]) / 2:.1f}"
                              for layer, _, _, box, _ in edges)
            detail.append(f"{layout:12s} {case:9s} {len(edges):5d} "
                          + " ".join(f"{inside[name]:>{len(name)}d}" for name in names)
                          + f"  {moves.get(case, '-')}  {places}")
        medians = " ".join(f"{statistics.median_low(at_zone[name]):>{len(name) + 10}d}" for name in names)
        summary.append(f"{layout:12s} {len(counts):6d} {min(counts):5d} {statistics.median_low(counts):6d} "
                       f"{max(counts):5d} {medians}  " + " ".join(str(count) for count in counts))
    summary.insert(0, f"{'layout':12s} {'routes':>6s} {'least':>5s} {'median':>6s} {'most':>5s} "
                   + " ".join(f"median at {name}" for name in names) + "  edges over, as built first")

    with open(arguments.out, "w") as out:
        out.write("\n".join(summary) + "\n\n")
        out.write(f"{'layout':12s} {'case':9s} {'edges':>5s} " + " ".join(names)
                  + "  moved cell  gcell centres of the edges over (um)\n")
        out.write("\n".join(detail) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
