"""West mouths of the channels between SRAM keep-outs, as zones for the spare stage, from a global route.

A channel lies between two SRAMs stacked one above the other whose keep-outs leave rows between them; channels are
named A, B, ... from the top. Its west mouth is the west edge of the wider of the two keep-outs. A mouth zone starts
from the 4 x 4 gcell windows over the given share of the tracks left to signals, in either direction, that lie within
SEED um of the mouth edge and within one gcell of the channel's rows. It takes in every such window that overlaps one
already taken, from REACH_WEST um west to REACH_EAST um east of the edge, and is then grown by one gcell on every side.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion  # noqa: E402

GCELL = 7.2


def fail(message):
    print(f"mouth_zones: FAIL {message}")
    sys.exit(1)


def channels(features):
    """(name, x of the mouth edge, y0, y1) from the top down."""
    stacked = sorted(features["macro"], key=lambda item: item[1][1])
    found = []
    for (_, lower, _), (_, upper, _) in zip(stacked, stacked[1:]):
        lower_keepout = congestion.keepout_of(lower, features)
        upper_keepout = congestion.keepout_of(upper, features)
        if upper_keepout[1] - lower_keepout[3] < GCELL:
            continue
        found.append((max(lower_keepout[0], upper_keepout[0]), lower_keepout[3], upper_keepout[1]))
    found.sort(key=lambda item: -item[1])
    return [(f"channel-{chr(ord('A') + index)}-mouth", *channel) for index, channel in enumerate(found)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--features", required=True)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--seed", type=float, default=36.0)
    parser.add_argument("--reach-west", type=float, default=200.0)
    parser.add_argument("--reach-east", type=float, default=136.0)
    parser.add_argument("--channels", nargs="+", help="names of the channels to give, such as channel-A-mouth")
    args = parser.parse_args()

    grid = congestion.read_gcells(args.gcells)
    features = congestion.read_features(args.features)
    directions = {}
    for layer, direction in features["layer"].items():
        if layer in grid:
            directions.setdefault(direction, []).append(layer)
    if set(directions) != {"VERTICAL", "HORIZONTAL"}:
        fail("the gcell table lacks layers of one direction")
    sums = [congestion.Sums(grid, layers) for _, layers in sorted(directions.items())]
    found = channels(features)
    if not found:
        fail("no channel between the SRAMs")
    wanted = set(args.channels or [name for name, *_ in found])
    unknown = wanted - {name for name, *_ in found}
    if unknown:
        fail(f"no such channel: {' '.join(sorted(unknown))}")

    full = []
    first = sums[0]
    for column in range(first.columns - congestion.WINDOW + 1):
        for row in range(first.rows - congestion.WINDOW + 1):
            shares = []
            for table in sums:
                demand, available, raw = table.window(column, row)
                shares.append(demand / available if available > 0 else (1.0 if demand > 0 else 0.0))
            if max(shares) > args.share:
                full.append((first.box(column, row), max(shares)))

    zones = []
    for name, edge, y0, y1 in found:
        if name not in wanted:
            continue
        seeds = [box for box, _ in full
                 if max(0.0, box[0] - edge, edge - box[2]) <= args.seed and box[3] > y0 - GCELL and box[1] < y1 + GCELL]
        taken = list(seeds)
        reach = [box for box, _ in full if box[0] >= edge - args.reach_west and box[2] <= edge + args.reach_east]
        grown = True
        while grown:
            grown = False
            for box in reach:
                if box not in taken and any(congestion.overlaps(box, other) for other in taken):
                    taken.append(box)
                    grown = True
        if not taken:
            print(f"mouth_zones: {name} at x {edge:.2f}, y {y0:.2f} to {y1:.2f}: no window over "
                  f"{100 * args.share:.0f}%, no zone")
            continue
        zone = (min(box[0] for box in taken) - GCELL, min(box[1] for box in taken) - GCELL,
                max(box[2] for box in taken) + GCELL, max(box[3] for box in taken) + GCELL)
        print(f"mouth_zones: {name} at x {edge:.2f}, y {y0:.2f} to {y1:.2f}: {len(seeds)} seed and {len(taken)} "
              f"windows over {100 * args.share:.0f}%")
        zones.append(f"{name}={zone[0]:.1f},{zone[1]:.1f},{zone[2]:.1f},{zone[3]:.1f}")
    print("zones: " + " ".join(zones))


if __name__ == "__main__":
    main()
