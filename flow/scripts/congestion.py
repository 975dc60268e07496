"""Per-layer routing use and the most crowded places of the global route."""

import argparse
import re
import sys

WINDOW = 4  # gcells a side, as the router's own tightest area
OPEN_SHARE = 0.25  # a window counts as open where at least this share of its tracks is left to signals
LAYER_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def fail(message):
    print(f"congestion: FAIL {message}")
    sys.exit(1)


def read_router_table(path):
    """The last per-layer table that the router printed in the log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        fail(f"{path} holds no per-layer table of the router")
    table = {}
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Layer") or line.startswith("---"):
            continue
        match = LAYER_ROW.match(line)
        if not match:
            fail(f"unparsed line in the router's table: {line!r}")
        resource, demand, maximum_h, maximum_v, overflow = (int(match.group(index)) for index in (2, 3, 5, 6, 7))
        table[match.group(1)] = {"resource": resource, "demand": demand, "percent": float(match.group(4)),
                                 "max_h": maximum_h, "max_v": maximum_v, "overflow": overflow}
        if match.group(1) == "Total":
            break
    if "Total" not in table:
        fail(f"the router's table in {path} ends without its Total row")
    return table


def read_gcells(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    grid = {}
    with handle:
        if handle.readline().split()[:3] != ["layer", "column", "row"]:
            fail(f"{path} does not begin with the gcell header")
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            try:
                if len(fields) != 10:
                    raise ValueError
                column, row = int(fields[1]), int(fields[2])
                box = tuple(float(value) for value in fields[3:7])
                capacity, usage, demand = (float(value) for value in fields[7:10])
            except ValueError:
                fail(f"unparsed line {number} of {path}: {line.strip()!r}")
            grid.setdefault(fields[0], {})[column, row] = (box, capacity, usage, demand)
    if not grid:
        fail(f"{path} holds no gcells")
    return grid


def read_features(path):
    features = {"macro": [], "keepout": [], "band": [], "pin": [], "layer": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split()
        try:
            kind = fields[0]
            if kind in ("die", "core") and len(fields) == 5:
                features[kind] = tuple(float(value) for value in fields[1:])
            elif kind == "layer" and len(fields) == 3 and fields[2] in ("VERTICAL", "HORIZONTAL"):
                features[kind][fields[1]] = fields[2]
            elif kind == "keepout" and len(fields) == 5:
                features[kind].append(tuple(float(value) for value in fields[1:]))
            elif kind == "macro" and len(fields) == 7 and fields[6] in ("north", "south"):
                features[kind].append((fields[1].replace("\\", ""), tuple(float(value) for value in fields[2:6]),
                                       fields[6]))
            elif kind in ("band", "pin") and len(fields) == 6:
                features[kind].append((fields[1], tuple(float(value) for value in fields[2:])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"unparsed line of {path}: {line!r}")
    if not features["macro"] or not features["layer"]:
        fail(f"{path} names no macro or no layer")
    return features


class Sums:
    """Window sums of demand, available and raw tracks over a group of layers."""

    def __init__(self, grid, layers):
        first = grid[layers[0]]
        self.columns = 1 + max(column for column, _ in first)
        self.rows = 1 + max(row for _, row in first)
        self.boxes = {key: value[0] for key, value in first.items()}
        self.tables = []
        for pick in (lambda cell: cell[3], lambda cell: cell[1] - cell[2] + cell[3], lambda cell: cell[1]):
            table = [[0.0] * (self.rows + 1) for _ in range(self.columns + 1)]
            for column in range(self.columns):
                for row in range(self.rows):
                    value = sum(pick(grid[layer][column, row]) for layer in layers)
                    table[column + 1][row + 1] = (value + table[column][row + 1] + table[column + 1][row]
                                                  - table[column][row])
            self.tables.append(table)

    def window(self, column, row, width=WINDOW, height=WINDOW):
        right, top = column + width, row + height
        return tuple(table[right][top] - table[column][top] - table[right][row] + table[column][row]
                     for table in self.tables)

    def box(self, column, row, width=WINDOW, height=WINDOW):
        first = self.boxes[column, row]
        last = self.boxes[column + width - 1, row + height - 1]
        return (first[0], first[1], last[2], last[3])

    def open_windows(self, inside=None):
        """(share, column, row, demand, available) of every open window, the most crowded first."""
        found = []
        for column in range(self.columns - WINDOW + 1):
            for row in range(self.rows - WINDOW + 1):
                demand, available, raw = self.window(column, row)
                if raw <= 0 or available < OPEN_SHARE * raw:
                    continue
                if inside and not inside(self.box(column, row)):
                    continue
                found.append((demand / available, column, row, demand, available))
        found.sort(key=lambda item: (-item[0], item[1], item[2]))
        return found

    def cells_in(self, area):
        """Sums over the gcells whose centres lie in the area."""
        demand = available = 0.0
        for column in range(self.columns):
            for row in range(self.rows):
                box = self.boxes[column, row]
                x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                if area[0] <= x < area[2] and area[1] <= y < area[3]:
                    cell = self.window(column, row, 1, 1)
                    demand += cell[0]
                    available += cell[1]
        return demand, available


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def keepout_of(macro, features):
    for keepout in features["keepout"]:
        if keepout[0] <= macro[0] and keepout[2] >= macro[2] and keepout[1] <= macro[1] and keepout[3] >= macro[3]:
            return keepout
    return macro


def pin_strip(macro, edge, features):
    """The macro's pin edge and its keep-out in front of it, one window deep on the macro's side."""
    keepout = keepout_of(macro, features)
    depth = WINDOW * 7.2
    if edge == "north":
        return (macro[0], macro[3] - depth, macro[2], keepout[3])
    return (macro[0], keepout[1], macro[2], macro[1] + depth)


def corridor(features):
    if not features["pin"]:
        return None
    core = features["core"]
    return (min(pin[0] for _, pin in features["pin"]), core[1],
            max(pin[2] for _, pin in features["pin"]), core[3])


def describe(box, features):
    """Names the floorplan features that a window lies on or next to."""
    names = []
    for name, macro, edge in features["macro"]:
        keepout = keepout_of(macro, features)
        if not overlaps(box, keepout):
            continue
        if overlaps(box, pin_strip(macro, edge, features)):
            names.append(f"{edge} pin edge of {name}")
        elif box[0] < macro[0]:
            names.append(f"west keep-out of {name}")
        else:
            names.append(f"over {name}")
    macros = sorted(features["macro"], key=lambda item: item[1][1])
    for (lower_name, lower, _), (upper_name, upper, _) in zip(macros, macros[1:]):
        mouth = max(keepout_of(lower, features)[0], keepout_of(upper, features)[0])
        if box[1] < upper[1] and box[3] > lower[3]:
            channel = f"the channel between {lower_name} and {upper_name}"
            if box[0] >= mouth:
                names.append(f"in {channel}")
            elif box[2] > mouth:
                names.append(f"at the west mouth of {channel}")
            elif box[1] >= lower[3] and box[3] <= upper[1] and mouth - box[2] <= 200.0:
                names.append(f"{mouth - box[2]:.0f} um west of the mouth of {channel}")
    for name, band in features["band"]:
        if overlaps(box, band):
            names.append(f"pass-through band {name}")
    lane = corridor(features)
    if lane and overlaps(box, lane):
        names.append("monitor bus corridor")
    if not names:
        column = min(macro[0] for _, macro, _ in features["macro"])
        names.append(f"logic, {column - box[2]:.0f} um west of the SRAM column")
    return "; ".join(names)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text)


def window_text(sums, found, features):
    share, column, row, demand, available = found
    box = sums.box(column, row)
    return [f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})", f"{share * 100:.0f}",
            f"{demand:.0f} of {available:.0f}", describe(box, features)]


def percent(demand, available):
    return f"{100 * demand / available:.1f}" if available else "no tracks"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the session that printed the router's table")
    parser.add_argument("--gcells", required=True)
    parser.add_argument("--features", required=True)
    parser.add_argument("--tolerance", type=float, default=0.03,
                        help="largest share by which the demand read from the guides may differ from the router's")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    router = read_router_table(arguments.log)
    grid = read_gcells(arguments.gcells)
    features = read_features(arguments.features)
    layers = list(grid)
    if set(layers) != set(features["layer"]):
        fail(f"the gcell table has layers {layers}, the features {sorted(features['layer'])}")
    groups = {"vertical": [layer for layer in layers if features["layer"][layer] == "VERTICAL"],
              "horizontal": [layer for layer in layers if features["layer"][layer] == "HORIZONTAL"]}
    sums = {layer: Sums(grid, [layer]) for layer in layers}
    sums.update({name: Sums(grid, group) for name, group in groups.items() if group})
    problems = []
    text = []

    # PER LAYER
    rows = []
    for layer in layers:
        if layer not in router:
            fail(f"the router's table has no row for {layer}")
        entry = router[layer]
        cells = grid[layer].values()
        demand = sum(cell[3] for cell in cells)
        share = demand / entry["demand"] - 1.0 if entry["demand"] else 0.0
        if entry["demand"] and abs(share) > arguments.tolerance:
            problems.append(f"{layer}: demand read from the guides {demand:.0f}, the router's {entry['demand']}")
        rows.append([layer, features["layer"][layer].lower(), f"{sum(cell[1] for cell in cells):.0f}",
                     entry["resource"], entry["demand"], f"{entry['percent']:.2f}",
                     f"{entry['max_h']} / {entry['max_v']} / {entry['overflow']}",
                     sum(1 for cell in cells if cell[2] > cell[1]),
                     sum(1 for cell in cells if cell[3] > 0 and cell[2] >= cell[1]), f"{share * 100:+.1f}"])
    total = router["Total"]
    rows.append(["Total", "", f"{sum(cell[1] for layer in layers for cell in grid[layer].values()):.0f}",
                 total["resource"], total["demand"], f"{total['percent']:.2f}",
                 f"{total['max_h']} / {total['max_v']} / {total['overflow']}", "", "", ""])
    text.append("Use of each routing layer (tracks times gcell edges):")
    text.append("")
    text.append(table(["Layer", "Direction", "Tracks", "Resource", "Demand", "Use %", "Overflow H / V / total",
                       "Gcells over", "Full gcells", "Guides %"], rows))

    # WORST OPEN WINDOW OF EACH LAYER
    rows = []
    for layer in layers:
        found = sums[layer].open_windows()
        if not found:
            fail(f"{layer} has no open window")
        rows.append([layer] + window_text(sums[layer], found[0], features))
    text.append("")
    text.append(f"Most crowded open window of each layer ({WINDOW} x {WINDOW} gcells):")
    text.append("")
    text.append(table(["Layer", "Window (um)", "Use %", "Tracks", "Feature"], rows))

    # MOST CROWDED PLACES
    ranked = []
    for name in groups:
        ranked += [(found, name) for found in sums[name].open_windows()]
    ranked.sort(key=lambda item: (-item[0][0], item[0][1], item[0][2]))
    rows = []
    for found, name in ranked:
        if any(abs(found[1] - other[1]) < 2 * WINDOW and abs(found[2] - other[2]) < 2 * WINDOW
               for other, _ in rows):
            continue
        rows.append((found, name))
        if len(rows) == 5:
            break
    text.append("")
    text.append("Most crowded open windows of either direction, apart from one another:")
    text.append("")
    text.append(table(["Direction", "Window (um)", "Use %", "Tracks", "Feature"],
                      [[name] + window_text(sums[name], found, features) for found, name in rows]))

    # CONTESTED RESOURCES
    rows = []
    for name, macro, edge in sorted(features["macro"], key=lambda item: -item[1][1]):
        strip = pin_strip(macro, edge, features)
        row = [f"{edge} pin edge of {name}", f"({strip[0]:.1f}, {strip[1]:.1f}) to ({strip[2]:.1f}, {strip[3]:.1f})"]
        for group in groups:
            row.append(percent(*sums[group].cells_in(strip)))
        found = sums["vertical"].open_windows(lambda box: overlaps(box, strip))
        row.append(f"{found[0][0] * 100:.0f}" if found else "none open")
        rows.append(row)
    lane = corridor(features)
    if lane:
        row = ["monitor bus corridor", f"({lane[0]:.1f}, {lane[1]:.1f}) to ({lane[2]:.1f}, {lane[3]:.1f})"]
        for group in groups:
            row.append(percent(*sums[group].cells_in(lane)))
        found = sums["vertical"].open_windows(lambda box: box[0] >= lane[0] and box[2] <= lane[2])
        row.append(f"{found[0][0] * 100:.0f}" if found else "none open")
        rows.append(row)
    top = layers[-1]
    for name, macro, _ in sorted(features["macro"], key=lambda item: -item[1][1]):
        rows.append([f"{top} over {name}", f"({macro[0]:.1f}, {macro[1]:.1f}) to ({macro[2]:.1f}, {macro[3]:.1f})",
                     "", percent(*sums[top].cells_in(macro)), ""])
    text.append("")
    text.append("Contested resources (use of the tracks left to signals, in percent):")
    text.append("")
    text.append(table(["Place", "Area (um)", "Vertical", "Horizontal", "Worst vertical window"], rows))

    report = "\n".join(text) + "\n"
    open(arguments.out, "w").write(report)
    print(report, end="")
    for problem in problems:
        print(f"congestion: FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
