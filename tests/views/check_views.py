import argparse
import fnmatch
import re
import sys

TRACKS = {"west": 0.42, "east": 0.42, "south": 0.48, "north": 0.48}


class Unread(Exception):
    pass


def read_lef(path, macro):
    """Pins, size and obstructions of one macro, in microns."""
    with open(path) as source:
        words = source.read().split()
    index = 0
    while index < len(words) and not (words[index] == "MACRO" and words[index + 1] == macro):
        index += 1
    if index == len(words):
        raise Unread(f"{path} holds no macro {macro}")
    index += 2
    size = None
    pins = {}
    obstructions = {}
    while True:
        word = words[index]
        if word == "END" and words[index + 1] == macro:
            break
        if word == "SIZE":
            size = (float(words[index + 1]), float(words[index + 3]))
            index += 5
        elif word == "PIN":
            name = words[index + 1]
            pin = {"direction": None, "use": None, "shapes": []}
            index += 2
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif words[index] == "USE":
                    pin["use"] = words[index + 1]
                elif words[index] == "PORT":
                    index, shapes = read_shapes(words, index + 1)
                    pin["shapes"] += shapes
                    continue
                index += 1
            pins[name] = pin
            index += 2
        elif word == "OBS":
            index, shapes = read_shapes(words, index + 1)
            for layer, rect in shapes:
                obstructions.setdefault(layer, []).append(rect)
        else:
            index += 1
    if size is None:
        raise Unread(f"{path}: {macro} has no SIZE")
    return size, pins, obstructions


def read_shapes(words, index):
    """LAYER and RECT statements up to END; returns the index after END."""
    shapes = []
    layer = None
    while words[index] != "END":
        if words[index] == "LAYER":
            layer = words[index + 1]
            index += 3
        elif words[index] == "RECT":
            values = [float(value) for value in words[index + 1:index + 5]]
            shapes.append((layer, to_nm(values)))
            index += 6
        else:
            raise Unread(f"LEF statement {words[index]} in a port or obstruction")
    return index + 1, shapes


def to_nm(values):
    return tuple(round(value * 1000) for value in values)


def read_def(path):
    """Die, pins and macro origins of the DEF, in nanometres."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Unread(f"{path}: no units, die area or PINS section")
    scale = 1000 / int(units.group(1))
    die = tuple(round(int(value) * scale) for value in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unread(f"{path}: pin statement '{statement.strip()[:60]}'")
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        layers = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                box = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
                layers.append((words[index + 1], box))
                index += 10
                continue
            elif word in ("FIXED", "PLACED"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient != "N":
                    raise Unread(f"{path}: pin {name} has orientation {orient}")
                for layer, box in layers:
                    rect = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                    pin["shapes"].append((layer, tuple(round(value * scale) for value in rect)))
                layers = []
                index += 6
                continue
            index += 1
        if layers:
            raise Unread(f"{path}: pin {name} has shapes without a place")
        pins[name] = pin
    macros = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise Unread(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (RM_\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                             components.group(1), re.M):
        macros[match.group(1).replace("\\", "")] = round(int(match.group(3)) * scale)
    return die, pins, macros


def expand(words):
    names = []
    for word in words:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if first <= last else -1
            names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names.append(word)
    return names


def read_order(path):
    lines = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            edge, anchor, pitch, *ports = line.split()
            if edge not in TRACKS:
                raise Unread(f"{path}:{number}: edge {edge}")
            lines.append({"number": number, "edge": edge, "anchor": anchor, "pitch": round(float(pitch) * 1000),
                          "ports": expand(ports)})
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--signal-layers", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstructed", nargs="+", required=True)
    parser.add_argument("--free", nargs="+", required=True)
    options = parser.parse_args()

    faults = []
    try:
        size, lef_pins, obstructions = read_lef(options.lef, options.design)
        die, def_pins, macros = read_def(options.def_file)
        order = read_order(options.pins)
    except (Unread, OSError, IndexError, ValueError) as error:
        print(f"check-views: FAIL cannot read the views: {error}")
        return 1

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if to_nm(size) != (width, height):
        faults.append(f"LEF size {size[0]} x {size[1]} um, DEF die {width / 1000} x {height / 1000} um")

    # PINS AGAINST THE DEF
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f"{name} is only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            faults.append(f"{name} is {lef_pin['direction']} {lef_pin['use']} in the LEF and "
                          f"{def_pin['direction']} {def_pin['use']} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            faults.append(f"{name} has shapes {sorted(lef_pin['shapes'])[:2]} in the LEF and "
                          f"{sorted(def_pin['shapes'])[:2]} in the DEF")

    # SUPPLY AND SIGNAL LAYERS
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(pin["use"] for pin in (lef_pins[name] for name in supplies)) != ["GROUND", "POWER"]:
        faults.append(f"supply pins are {sorted(supplies)}, expected one power and one ground pin")
    for name, pin in lef_pins.items():
        layers = {layer for layer, rect in pin["shapes"]}
        if not layers:
            faults.append(f"{name} has no shape")
        elif name in supplies and layers != {options.supply_layer}:
            faults.append(f"supply pin {name} lies on {sorted(layers)}, expected {options.supply_layer}")
        elif name not in supplies and not layers <= set(options.signal_layers):
            faults.append(f"signal pin {name} lies on {sorted(layers)}")

    # OBSTRUCTIONS AND FREE LAYERS
    outline = (0, 0, width, height)
    for layer in options.obstructed:
        if not any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                   for rect in obstructions.get(layer, [])):
            faults.append(f"no obstruction over the whole block on {layer}")
    for layer in options.free:
        used = [name for name, pin in lef_pins.items() if any(shape[0] == layer for shape in pin["shapes"])]
        if layer in obstructions or used:
            faults.append(f"{layer} is not free: obstruction {layer in obstructions}, pins {used[:4]}")

    # PIN ORDER
    placed = {}
    for line in order:
        edge, ports = line["edge"], line["ports"]
        where = f"pin order line {line['number']}"
        positions = []
        for port in ports:
            if port in placed:
                faults.append(f"{where}: {port} is listed twice")
            placed[port] = edge
            shapes = lef_pins.get(port, {}).get("shapes", [])
            if len(shapes) != 1:
                faults.append(f"{where}: {port} has {len(shapes)} shapes in the LEF")
                positions.append(None)
                continue
            rect = shapes[0][1]
            on_edge = {"west": rect[0] == 0, "east": rect[2] == width,
                       "south": rect[1] == 0, "north": rect[3] == height}[edge]
            if not on_edge:
                faults.append(f"{where}: {port} at {rect} is not on the {edge} edge")
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            positions.append(along)
        line["positions"] = positions
        for index in range(1, len(ports)):
            if None in positions[index - 1:index + 1]:
                continue
            step = positions[index] - positions[index - 1]
            if abs(step - line["pitch"]) > 1:
                faults.append(f"{where}: {ports[index - 1]} to {ports[index]} is {step / 1000:.3f} um, "
                              f"pitch {line['pitch'] / 1000:.3f} um")
        if positions and positions[0] is not None:
            length = height if edge in ("west", "east") else width
            span = (len(ports) - 1) * line["pitch"]
            kind, _, value = line["anchor"].partition(":")
            track = TRACKS[edge] * 1000
            if kind == "at":
                expected = float(value) * length
                if abs(positions[0] - expected) > track:
                    faults.append(f"{where}: first port at {positions[0] / 1000:.3f} um, anchor {expected / 1000:.3f}")
            elif kind == "centre":
                expected = float(value) * length
                middle = positions[0] + span / 2
                if abs(middle - expected) > track:
                    faults.append(f"{where}: middle at {middle / 1000:.3f} um, anchor {expected / 1000:.3f}")
            elif kind == "west_of":
                edges = [x for instance, x in macros.items() if fnmatch.fnmatchcase(instance, value)]
                if not edges:
                    faults.append(f"{where}: no macro matches {value}")
                elif positions[-1] >= min(edges):
                    faults.append(f"{where}: last port at {positions[-1] / 1000:.3f} um is not west of {value}")
            elif kind != "corridor":
                faults.append(f"{where}: anchor {line['anchor']} is not known to the check")

    # CORRIDOR
    corridor = [line for line in order if line["anchor"] == "corridor"]
    if len(corridor) == 2:
        first, second = corridor
        if first["positions"] != second["positions"]:
            pairs = [(a, b) for a, b, x, y in zip(first["ports"], second["ports"], first["positions"],
                                                 second["positions"]) if x != y]
            faults.append(f"corridor: {len(pairs)} pairs differ in x, first {pairs[:1]}")
    elif corridor:
        faults.append(f"corridor: {len(corridor)} lines, expected two facing ones")

    signals = {name for name in lef_pins if name not in supplies}
    for name in sorted(signals - set(placed)):
        faults.append(f"{name} is in the LEF but not in the pin order")
    for name in sorted(set(placed) - signals):
        faults.append(f"{name} is in the pin order but not a signal pin of the LEF")

    for fault in faults:
        print(f"check-views: FAIL {fault}")
    print(f"check-views: {len(signals)} signal pins, {len(supplies)} supply pins, {len(order)} pin order lines, "
          f"{len(faults)} faults")
    if faults:
        print("check-views: FAIL")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
