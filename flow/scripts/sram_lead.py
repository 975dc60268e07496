"""The SRAMs' clock lead from the kit's Liberty at the slow and fast corners.

For each SRAM view: the slowest read access (clock to output) and the largest setup and hold of the inputs that its
functional clocks capture (the BIST port is unused), each table read at the clock pin's transition of the corner and,
for the constraints, at the data transition that makes them largest; the read access at the largest output load
given. The lead that clears every input's hold at the fast corner with the hold uncertainty, with no help from the
data path, is the fast hold plus that uncertainty, rounded up to STEP. The slow corner must leave the inputs' setup and
the read access room in the period with that lead, which is printed for both.
"""

import argparse
import math
import re
import sys

GROUP = re.compile(r"^\s*(pin|bus)\s*\(\s*([^)]+?)\s*\)\s*\{")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*\"?(\w+)\"?\s*;")
RELATED = re.compile(r"^\s*related_pin\s*:\s*\"([^\"]+)\"\s*;")
TABLE_NAME = re.compile(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
KINDS = ("rising_edge", "setup_rising", "hold_rising")
INDEX = re.compile(r"index_([12])\s*\(\s*\"([^\"]+)\"\s*\)")


def fail(message):
    print(f"sram_lead: FAIL {message}")
    sys.exit(1)


def interpolate(axis, value):
    """(lower index, weight of the upper one) of value on an axis, held at its ends."""
    if value <= axis[0]:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, 1.0


def lookup(first, second, values, at_first, at_second):
    """The table at at_first on its first axis; on the second axis at at_second, or its largest entry if None."""
    row, weight = interpolate(first, at_first)
    line = [values[row][column] * (1 - weight) + values[row + 1][column] * weight for column in range(len(second))]
    if at_second is None:
        return max(line)
    column, weight = interpolate(second, at_second)
    return line[column] * (1 - weight) + line[column + 1] * weight


def read(path, clock_slew, load):
    """{(kind, related clock): [(pin, value)]}, each table read at the clock transition and load given."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    pin = None
    timing_type = related = None
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = GROUP.match(line)
        if match:
            pin = match.group(2)
        if re.match(r"^\s*timing\s*\(\s*\)", line):
            timing_type = related = None
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        if TABLE_NAME.match(line) and timing_type in KINDS:
            body = []
            while ";" not in lines[index] or "values" not in "".join(body + [lines[index]]):
                body.append(lines[index])
                index += 1
            body.append(lines[index])
            joined = " ".join(body).replace("\\", " ")
            values = VALUES.search(joined)
            axes = dict(INDEX.findall(joined))
            if not values or set(axes) != {"1", "2"} or timing_type is None or related is None:
                fail(f"unread table of {pin} in {path}")
            first = [float(value) for value in axes["1"].split(",")]
            second = [float(value) for value in axes["2"].split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values.group(1))]
            if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
                fail(f"a table of {pin} in {path} does not match its axes")
            value = lookup(first, second, rows, clock_slew, load if timing_type == "rising_edge" else None)
            found.setdefault((timing_type, related), []).append((pin, value))
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--clock-pins", nargs="+", default=["A_CLK", "B_CLK"])
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--setup-uncertainty", type=float, default=0.20)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--clock-slew", nargs=2, type=float, metavar=("SLOW", "FAST"), required=True,
                        help="transition at the SRAM clock pins, ns")
    parser.add_argument("--load", type=float, default=0.0100, help="largest load on an SRAM output, pF")
    parser.add_argument("--step", type=float, default=0.05)
    args = parser.parse_args()

    figures = {}
    for corner, paths, slew in (("slow", args.slow, args.clock_slew[0]), ("fast", args.fast, args.clock_slew[1])):
        for path in paths:
            tables = read(path, slew, args.load)
            for kind in KINDS:
                entries = [value for (timing_type, related), pins in tables.items()
                           if timing_type == kind and related in args.clock_pins for _, value in pins]
                if not entries:
                    fail(f"{path} has no {kind} arc on {' or '.join(args.clock_pins)}")
                name = path.rsplit("/", 1)[-1]
                print(f"sram_lead: {corner} {name} {kind} largest {max(entries):.3f} ns")
                figures.setdefault((corner, kind), []).append(max(entries))
    access = max(figures["slow", "rising_edge"])
    setup = max(figures["slow", "setup_rising"])
    hold_fast = max(figures["fast", "hold_rising"])
    hold_slow = max(figures["slow", "hold_rising"])
    need = hold_fast + args.hold_uncertainty
    lead = math.ceil(round(need / args.step, 6)) * args.step
    print(f"sram_lead: fast input hold {hold_fast:.3f} ns plus {args.hold_uncertainty:.3f} ns uncertainty is "
          f"{need:.3f} ns, a lead of {lead:.2f} ns in steps of {args.step:.2f} ns")
    print(f"sram_lead: slow corner with that lead: read access {access:.3f} ns leaves "
          f"{args.period - args.setup_uncertainty - access + lead:.3f} ns to the capturing register, and the inputs' "
          f"setup {setup:.3f} ns leaves {args.period - args.setup_uncertainty - setup - lead:.3f} ns from the "
          f"launching register; the slow input hold {hold_slow:.3f} ns needs {max(0.0, hold_slow + args.hold_uncertainty - lead):.3f} ns "
          f"of data path")
    print(f"lead {lead:.2f}")


if __name__ == "__main__":
    main()
