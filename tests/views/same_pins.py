#!/usr/bin/env python3
"""Hold every pin of a block's LEF abstract to a released abstract: name, direction, use, layer and rectangle."""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"same-pins: {path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"same-pins: {path} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
                elif words:
                    sys.exit(f"same-pins: {path}: pin {pin}: unread line '{line.strip()}'")
        if not shapes:
            sys.exit(f"same-pins: {path}: pin {pin} has no shape")
        pins[pin] = (direction and direction.group(1), use and use.group(1), sorted(shapes))
    if not pins:
        sys.exit(f"same-pins: {path} has no pins")
    return name, (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--released", required=True)
    args = parser.parse_args()

    name, size, pins = read_abstract(args.lef)
    released_name, released_size, released_pins = read_abstract(args.released)
    faults = []
    if size != released_size:
        faults.append(f"size {size[0]} x {size[1]}, released {released_size[0]} x {released_size[1]}")
    for pin in sorted(set(pins) | set(released_pins)):
        if pin not in pins:
            faults.append(f"{pin} missing")
        elif pin not in released_pins:
            faults.append(f"{pin} not in the released abstract")
        elif pins[pin] != released_pins[pin]:
            faults.append(f"{pin}: {pins[pin]} against released {released_pins[pin]}")
    for fault in faults[:20]:
        print(f"same-pins: FAIL {fault}")
    if faults:
        print(f"same-pins: FAIL {len(faults)} differences between {name} and {released_name}")
        return 1
    print(f"same-pins: PASS {len(pins)} pins of {name} match {released_name} in name, direction, use, layer and "
          f"rectangle; size {size[0]} x {size[1]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
