"""The cells that the route ensemble moves: for each of a row of evenly spaced points, the logic cell nearest to
it that every layout holds with the same name, master and place."""

import argparse
import math
import sys


def fail(message):
    print(f"ensemble_pick: FAIL {message}")
    sys.exit(1)


def read_cells(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        try:
            if len(fields) != 4:
                raise ValueError
            cells[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            fail(f"unparsed line of {path}: {line!r}")
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", action="append", required=True, help="logic cells of one layout")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--x", type=float, nargs=2, required=True, help="first and last point, um")
    parser.add_argument("--y", type=float, required=True, help="um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layouts = [read_cells(path) for path in arguments.cells]
    common = {name: place for name, place in layouts[0].items()
              if all(other.get(name) == place for other in layouts[1:])}
    if len(common) < arguments.count:
        fail(f"the layouts share {len(common)} logic cells, fewer than {arguments.count}")

    first, last = arguments.x
    taken = set()
    lines = ["move cell master x y point_x point_y distance"]
    for index in range(arguments.count):
        x = first + (last - first) * index / (arguments.count - 1)
        distance, name = min((math.hypot(cell_x - x, cell_y - arguments.y), name)
                             for name, (_, cell_x, cell_y) in common.items() if name not in taken)
        taken.add(name)
        master, cell_x, cell_y = common[name]
        lines.append(f"move{index + 1:02d} {name} {master} {cell_x:.3f} {cell_y:.3f} {x:.1f} {arguments.y:.1f} "
                     f"{distance:.2f}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ensemble_pick: {arguments.count} cells of the {len(common)} logic cells that the layouts share")


if __name__ == "__main__":
    main()
