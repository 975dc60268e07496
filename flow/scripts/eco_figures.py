"""Figures of an ECO against the layout that it starts from: cells, nets, timing and the keep-out west of the playout
SRAM."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import congestion  # noqa: E402

FILL = re.compile(r"^sg13g2_fill_\d+$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.S)
TIMING = re.compile(r"^eco_timing: (\w+) (\w+) setup (-?[\d.]+) ns, hold (-?[\d.]+) ns")
KEEPOUT = "west keep-out of u_playout_ram"


def fail(message):
    print(f"eco_figures: FAIL {message}")
    sys.exit(1)


def components(path):
    """Name -> (master, x, y, orientation), fill left out."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    found = {}
    for entry in text[text.index(";", start) + 1:end].split(";"):
        match = COMPONENT.search(entry)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if not FILL.match(master):
            found[name.replace("\\", "")] = (master, int(x), int(y), orientation)
    return found


def timing(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = TIMING.match(line)
        if match:
            mode, corner, setup, hold = match.groups()
            figures[mode, corner] = (float(setup), float(hold))
    if not figures:
        fail(f"{path} holds no timing line")
    return figures


def vertical_sums(gcells, features):
    grid = congestion.read_gcells(gcells)
    found = congestion.read_features(features)
    layers = [layer for layer in grid if found["layer"].get(layer) == "VERTICAL"]
    return congestion.Sums(grid, layers), found


def keepout_windows(sums, features):
    """The two most crowded open vertical windows in the keep-out west of the playout SRAM, apart."""
    chosen = []
    for share, column, row, demand, available in sums.open_windows():
        if KEEPOUT not in congestion.describe(sums.box(column, row), features):
            continue
        if any(abs(column - other[0]) < 2 * congestion.WINDOW and abs(row - other[1]) < 2 * congestion.WINDOW
               for other in chosen):
            continue
        chosen.append((column, row))
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        fail(f"fewer than two open windows lie in the {KEEPOUT}")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--touched", required=True, help="nets that the ECO routed again, one a line")
    parser.add_argument("--patch-summary", required=True)
    parser.add_argument("--release-timing", nargs="+", required=True)
    parser.add_argument("--eco-timing", nargs="+", required=True)
    parser.add_argument("--release-congestion", required=True, help="folder with gcells.txt and features.txt")
    parser.add_argument("--eco-congestion", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = []

    # PATCH
    for line in open(arguments.patch_summary).read().splitlines():
        key, value = line.split()
        lines.append(f"patch {key} {value}")

    # CELLS AGAINST THE RELEASE
    before = components(arguments.release_def)
    after = components(arguments.eco_def)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])
    lines += [f"cells_added {len(added)}", f"cells_removed {len(removed)}", f"cells_resized {len(resized)}",
              f"cells_moved {len(moved)}"]
    touched = [line for line in open(arguments.touched).read().splitlines() if line.strip()]
    lines.append(f"nets_rerouted {len(touched)}")

    # WORST SLACK
    release = {}
    for path in arguments.release_timing:
        release.update(timing(path))
    eco = {}
    for path in arguments.eco_timing:
        eco.update(timing(path))
    for key in sorted(eco):
        mode, corner = key
        setup, hold = eco[key]
        old_setup, old_hold = release.get(key, (float("nan"), float("nan")))
        lines.append(f"setup_{mode}_{corner}_ns {setup:.3f} (release {old_setup:.3f})")
        lines.append(f"hold_{mode}_{corner}_ns {hold:.3f} (release {old_hold:.3f})")

    # KEEP-OUT WEST OF THE PLAYOUT SRAM
    # The two most crowded vertical windows there in either layout, each read in both.
    release_sums, release_features = vertical_sums(f"{arguments.release_congestion}/gcells.txt",
                                                   f"{arguments.release_congestion}/features.txt")
    eco_sums, eco_features = vertical_sums(f"{arguments.eco_congestion}/gcells.txt",
                                           f"{arguments.eco_congestion}/features.txt")
    windows = keepout_windows(release_sums, release_features)
    windows += [window for window in keepout_windows(eco_sums, eco_features) if window not in windows]
    for column, row in windows:
        box = release_sums.box(column, row)
        text = f"keepout_window ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"
        for name, sums in (("eco", eco_sums), ("release", release_sums)):
            demand, available, _ = sums.window(column, row)
            text += f" {name} {100 * demand / available:.0f}% ({available - demand:.0f} of {available:.0f} free)"
        lines.append(text)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"eco_figures: {line}")


if __name__ == "__main__":
    main()
