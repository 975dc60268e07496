"""Gcell edges over capacity, from the congestion stage's table: by the router's usage, and by the demand that the
route guides put on them.

With --nets, the nets whose guides cross each such edge, as the guide listing of the same route gives them.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--nets", help="lines of: layer column row net")
    args = parser.parse_args()
    grid = congestion.read_gcells(args.gcells)
    over = []
    for layer, cells in sorted(grid.items()):
        for (column, row), (box, capacity, usage, demand) in sorted(cells.items()):
            if demand > capacity or usage > capacity:
                over.append((layer, column, row, box, capacity, usage, demand))
    crossing = {}
    if args.nets:
        try:
            lines = open(args.nets).read().splitlines()
        except OSError as error:
            congestion.fail(f"cannot read {args.nets}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 4:
                congestion.fail(f"unparsed line of {args.nets}: {line!r}")
            crossing.setdefault((fields[0], int(fields[1]), int(fields[2])), []).append(fields[3])
    for layer, column, row, box, capacity, usage, demand in over:
        nets = crossing.get((layer, column, row), [])
        print(f"edges_over: {layer} gcell ({column},{row}) at ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, "
              f"{box[3]:.1f}): capacity {capacity:g}, router's usage {usage:g}, guides' demand {demand:g}"
              + (f", nets {' '.join(sorted(nets))}" if args.nets else ""))
    edges = sum(len(cells) for cells in grid.values())
    if over:
        print(f"edges_over: FAIL {len(over)} of {edges} gcell edges over capacity")
        sys.exit(1)
    print(f"edges_over: PASS no gcell edge of {edges} over capacity")


if __name__ == "__main__":
    main()
