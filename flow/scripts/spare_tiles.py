import argparse
import math
import re
import sys

PLAYOUT_MACRO = "u_playout_ram"
BUS_PIN = re.compile(r"^adc_(in|out)\[\d+\]$")
NOT_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


class DefError(Exception):
    pass


def fail(message):
    print(f"spare_tiles: FAIL {message}")
    sys.exit(1)


def statements(lines, first):
    """The statements of a DEF section from the line after its header to its END line, each as one token list."""
    tokens = []
    for number in range(first + 1, len(lines)):
        line = lines[number].strip()
        if line.startswith("END "):
            if tokens:
                raise DefError(f"line {number + 1}: statement without its closing semicolon")
            return
        tokens += line.split()
        if tokens and tokens[0] != "-":
            raise DefError(f"line {number + 1}: statement does not start with a dash")
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise DefError(f"section at line {first + 1} has no END")


def section(lines, name):
    """The line number of a section's header and the count that it declares."""
    found = [number for number, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)]
    if len(found) != 1:
        raise DefError(f"expected one {name} section, found {len(found)}")
    return found[0], int(lines[found[0]].split()[1])


def placement(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(" and tokens[index + 4] == ")":
            return int(tokens[index + 2]), int(tokens[index + 3])
    return None


def read_def(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    ending = [line.strip() for line in lines if line.strip()][-1:]
    if ending != ["END DESIGN"]:
        raise DefError("the file does not end with END DESIGN")

    units = [int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")]
    if len(units) != 1:
        raise DefError("no UNITS DISTANCE MICRONS line")

    # Core: the rows' extent. Rows give no height, so it is the least step between row origins.
    rows = []
    for line in lines:
        if line.startswith("ROW "):
            fields = line.split()
            if len(fields) < 13 or fields[6] != "DO" or fields[8] != "BY" or fields[10] != "STEP":
                raise DefError(f"cannot read row: {line}")
            x, y, across, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
            if int(fields[9]) != 1:
                raise DefError(f"row of more than one line: {line}")
            rows.append((x, y, x + across * step))
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise DefError("fewer than two row heights, so the row height is unknown")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)

    first, declared = section(lines, "COMPONENTS")
    components = {}
    for tokens in statements(lines, first):
        if len(tokens) < 4:
            raise DefError(f"cannot read component: {' '.join(tokens)}")
        place = placement(tokens)
        if place is None:
            raise DefError(f"component {tokens[1]} is not placed")
        components[tokens[1]] = (tokens[2], *place)
    if len(components) != declared:
        raise DefError(f"{len(components)} components read, {declared} declared")

    first, declared = section(lines, "PINS")
    bus_x = set()
    count = 0
    for tokens in statements(lines, first):
        count += 1
        if BUS_PIN.match(tokens[1]):
            place = placement(tokens)
            if place is None:
                raise DefError(f"pin {tokens[1]} is not placed")
            bus_x.add(place[0])
    if count != declared:
        raise DefError(f"{count} pins read, {declared} declared")

    first, _ = section(lines, "BLOCKAGES")
    keepouts = []
    for tokens in statements(lines, first):
        if "COMPONENT" in tokens and PLAYOUT_MACRO in tokens[tokens.index("COMPONENT") + 1]:
            owner = tokens[tokens.index("COMPONENT") + 1]
            at = tokens.index("RECT")
            box = [int(tokens[at + offset]) for offset in (2, 3, 6, 7)]
            if owner not in components:
                raise DefError(f"keep-out names {owner}, which is not a component")
            keepouts.append((box, components[owner][1]))
    if len(keepouts) != 1:
        raise DefError(f"expected one keep-out of the playout SRAM, found {len(keepouts)}")
    if len(bus_x) < 2:
        raise DefError("the monitor bus pins are missing")
    return units[0], core, components, sorted(bus_x), keepouts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", nargs=2, type=float, required=True, metavar=("X", "Y"), help="tile size in um")
    parser.add_argument("--min-cells", type=int, required=True, help="logic cells that make a tile need spares")
    parser.add_argument("--min-spares", type=int, required=True, help="spares that such a tile must hold")
    parser.add_argument("--keepout-margin", type=float, required=True, help="um round the playout SRAM's keep-out")
    parser.add_argument("--zone", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="a zone in um that takes no spares, in place of the drawn ones")
    arguments = parser.parse_args()

    try:
        units, core, components, bus_x, (blockage, macro_x) = read_def(arguments.def_path)
    except (OSError, DefError, ValueError, IndexError) as error:
        fail(f"cannot read {arguments.def_path}: {error}")

    # KEEP-OUTS
    # As the placement of the spares draws them: the part of the playout SRAM's keep-out west of the macro with
    # its margin, and the corridor half a pin pitch beyond the outer monitor bus pins.
    x0, y0, x1, y1 = core
    margin = round(arguments.keepout_margin * units)
    half_pitch = (bus_x[-1] - bus_x[0]) // (len(bus_x) - 1) // 2
    zones = [
        ("keep-out west of the playout SRAM",
         (max(x0, blockage[0] - margin), max(y0, blockage[1] - margin), macro_x, min(y1, blockage[3] + margin))),
        ("pass-through corridor", (bus_x[0] - half_pitch, y0, bus_x[-1] + half_pitch, y1)),
    ]

    # A level's own zones, as the placement of the spares reads them, replace the drawn ones.
    if arguments.zone:
        zones = []
        for entry in arguments.zone:
            match = re.fullmatch(r"([^=]+)=([-0-9.]+),([-0-9.]+),([-0-9.]+),([-0-9.]+)", entry)
            if not match:
                fail(f"cannot read zone {entry}")
            zones.append((match.group(1).replace("-", " "),
                          tuple(round(float(value) * units) for value in match.groups()[1:])))

    def zone_of(x, y):
        for name, (zx0, zy0, zx1, zy1) in zones:
            if zx0 <= x < zx1 and zy0 <= y < zy1:
                return name
        return None

    pitch_x = round(arguments.pitch[0] * units)
    pitch_y = round(arguments.pitch[1] * units)
    columns = math.ceil((x1 - x0) / pitch_x)
    rows = math.ceil((y1 - y0) / pitch_y)

    # COUNTS PER TILE
    logic = {}
    hidden = {}
    spares = {}
    misplaced = []
    for name, (master, x, y) in components.items():
        if not master.startswith("sg13g2_") or master.startswith(NOT_LOGIC):
            continue
        tile = ((x - x0) // pitch_x, (y - y0) // pitch_y)
        zone = zone_of(x, y)
        if name.startswith("spare_"):
            if master.startswith("sg13g2_tie"):
                continue
            if zone or not (0 <= tile[0] < columns and 0 <= tile[1] < rows):
                misplaced.append(f"spare {name} at ({x / units:.2f}, {y / units:.2f}) um lies in the "
                                 f"{zone or 'margin outside the core'}")
            else:
                spares[tile] = spares.get(tile, 0) + 1
        elif zone:
            hidden[tile] = hidden.get(tile, 0) + 1
        else:
            logic[tile] = logic.get(tile, 0) + 1

    # TABLE
    print(f"{'tile':>8}  {'x (um)':>17}  {'y (um)':>17}  {'logic':>6}  {'kept out':>8}  {'spares':>6}  verdict")
    failures = []
    needed = 0
    for row in range(rows):
        for column in range(columns):
            tile = (column, row)
            count = spares.get(tile, 0)
            if logic.get(tile, 0) < arguments.min_cells:
                verdict = "none needed"
            elif count >= arguments.min_spares:
                verdict = "ok"
                needed += 1
            else:
                verdict = "FAIL"
                needed += 1
            left = (x0 + column * pitch_x) / units
            bottom = (y0 + row * pitch_y) / units
            right = min(x1, x0 + (column + 1) * pitch_x) / units
            top = min(y1, y0 + (row + 1) * pitch_y) / units
            span_x = f"{left:.1f} to {right:.1f}"
            span_y = f"{bottom:.1f} to {top:.1f}"
            print(f"{column:>3},{row:<4}  {span_x:>17}  {span_y:>17}  {logic.get(tile, 0):>6}  "
                  f"{hidden.get(tile, 0):>8}  {count:>6}  {verdict}")
            if verdict == "FAIL":
                failures.append(f"tile ({column},{row}) at x {span_x} um, y {span_y} um holds "
                                f"{logic.get(tile, 0)} logic cells and {count} spares, fewer than "
                                f"{arguments.min_spares}")

    for line in failures + misplaced:
        print(f"FAIL {line}")
    total = sum(spares.values())
    if failures or misplaced:
        print(f"spare_tiles: FAIL {len(failures)} of {needed} tiles short of spares, {len(misplaced)} spares in "
              f"keep-outs")
        sys.exit(1)
    if needed == 0:
        fail("no tile holds logic outside the keep-outs, so nothing was judged")
    print(f"spare_tiles: PASS {needed} tiles with logic hold at least {arguments.min_spares} spares each, "
          f"{total} spares in all")


if __name__ == "__main__":
    main()
