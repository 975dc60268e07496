#!/usr/bin/env python3
"""What differs between a block's LEF abstract and a released one, by kind.

A layout laid out again inside the same outline changes the pins' antenna figures (the wires and gates behind each
pin) and the obstructions. Anything else that differs (a header statement, a pin's direction, use, layer or shape, a
pin more or less, a statement of a kind not known here) fails.
"""
import argparse
import collections
import re
import sys

INSIDE = re.compile(r"^ANTENNA(PARTIALMETALAREA|PARTIALMETALSIDEAREA|PARTIALCUTAREA|GATEAREA|DIFFAREA|"
                    r"MAXAREACAR|MAXSIDEAREACAR|MAXCUTCAR|MODEL)\b")


def fail(message):
    print(f"lef-differences: FAIL {message}")
    sys.exit(1)


def read(path):
    """(statements outside pins and obstructions, {pin: (shape statements, antenna statements)}, obstructions)."""
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = []
    pins = {}
    obstructions = collections.defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, start=1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if pin is not None:
            if words[:2] == ["END", pin]:
                pin = None
            elif INSIDE.match(line):
                pins[pin][1].append(line)
            else:
                pins[pin][0].append(line)
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                obstructions[layer].append(" ".join(words))
            else:
                fail(f"unparsed obstruction line {number} of {path}: {line!r}")
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in pins:
                fail(f"{path} has pin {pin} twice")
            pins[pin] = ([], [])
        elif words == ["OBS"]:
            in_obs = True
        else:
            header.append(line)
    if pin is not None or in_obs:
        fail(f"{path} ends inside a pin or the obstructions")
    if not pins:
        fail(f"{path} has no pin")
    return header, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--released", required=True)
    args = parser.parse_args()
    header, pins, obstructions = read(args.lef)
    released_header, released_pins, released_obstructions = read(args.released)

    failures = []
    if header != released_header:
        changed = [line for line in header if line not in released_header]
        gone = [line for line in released_header if line not in header]
        failures.append(f"outside the pins: {len(changed)} statements new or changed, such as {changed[:2]}, "
                        f"and {len(gone)} gone, such as {gone[:2]}")
    if set(pins) != set(released_pins):
        failures.append(f"pins only here: {sorted(set(pins) - set(released_pins))[:5]}, only released: "
                        f"{sorted(set(released_pins) - set(pins))[:5]}")
    antenna_only = 0
    same = 0
    for name in sorted(set(pins) & set(released_pins)):
        shapes, antenna = pins[name]
        released_shapes, released_antenna = released_pins[name]
        if shapes != released_shapes:
            failures.append(f"pin {name}: {[line for line in shapes if line not in released_shapes][:2]} against "
                            f"{[line for line in released_shapes if line not in shapes][:2]}")
        elif antenna != released_antenna:
            antenna_only += 1
        else:
            same += 1
    for failure in failures:
        print(f"lef-differences: FAIL {failure}")
    print(f"lef-differences: {len(pins)} pins; {same} equal, {antenna_only} differ only in their antenna figures")
    for layer in sorted(set(obstructions) | set(released_obstructions)):
        here, there = obstructions[layer], released_obstructions[layer]
        print(f"lef-differences: obstructions on {layer}: {len(here)} shapes, released {len(there)}, "
              f"{'equal' if sorted(here) == sorted(there) else 'different'}")
    if failures:
        sys.exit(1)
    print("lef-differences: PASS the header statements and every pin's direction, use, layers and shapes are equal")


if __name__ == "__main__":
    main()
