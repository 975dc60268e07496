import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as reader  # noqa: E402

PORT = "scan_mode"
# Reset pin and short name of each reset synchronizer
SYNCHRONIZERS = {"u_core_reset_sync": ("rst_n", "core"), "u_ring_reset_sync": ("ring_rst_n", "ring")}
RING_NODE_COPY = "u_ring_node.u_core_reset_sync.stage1"

CLOCK_GATE = "clock-gate test enable"
DIODE = "antenna diode"
BYPASS = "reset-synchronizer bypass select, {} ({})"


def fail(messages):
    for message in messages:
        print(f"SCAN MODE FAIL: {message}")
    sys.exit(1)


# LIBERTY EXTRAS
class GatingAndResets:
    def __init__(self):
        self.test_pins = {}
        self.enable_pins = {}
        self.asynchronous = {}


def read_gating_and_resets(paths):
    """Clock-gate test and enable pins, and the asynchronous clear or preset expressions of each cell."""
    liberty = GatingAndResets()
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)')
    gating_line = re.compile(r'^\s*clock_gate_(test|enable)_pin\s*:\s*"?true"?\s*;')
    reset_line = re.compile(r'^\s*(?:clear|preset)\s*:\s*"([^"]*)"\s*;')
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_line.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = gating_line.match(line)
                if match and cell is not None and pin is not None:
                    table = liberty.test_pins if match.group(1) == "test" else liberty.enable_pins
                    table.setdefault(cell, set()).add(pin)
                match = reset_line.match(line)
                if match and cell is not None:
                    liberty.asynchronous.setdefault(cell, []).append(match.group(1).replace(" ", ""))
    return liberty


def parse_function(text):
    """Liberty function as a callable on a dict of pin values. Inversion binds first, then XOR, AND, OR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise reader.NetlistError(f"function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return lambda values: any(term(values) for term in terms)

    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return lambda values: all(factor(values) for factor in factors)

    def exclusive():
        parts = [operand()]
        while peek() == "^":
            take()
            parts.append(operand())
        return lambda values: sum(part(values) for part in parts) % 2 == 1

    def operand():
        token = take()
        if token == "!":
            inner = operand()
            result = lambda values: not inner(values)  # noqa: E731
        elif token == "(":
            result = either()
            if take() != ")":
                raise reader.NetlistError(f"function '{text}' has an open parenthesis")
        elif token in ("0", "1"):
            result = lambda values, constant=token == "1": constant  # noqa: E731
        elif re.match(r"[A-Za-z_]", token):
            result = lambda values, name=token: values[name]  # noqa: E731
        else:
            raise reader.NetlistError(f"function '{text}' has '{token}' where an operand belongs")
        while peek() == "'":
            take()
            result = lambda values, inner=result: not inner(values)  # noqa: E731
        return result

    function = either()
    if position != len(tokens):
        raise reader.NetlistError(f"function '{text}' has '{peek()}' left over")
    return function, sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})


# PARSING CHECKS
def check_single_module(path):
    """The reader stops at the first endmodule, so anything after it would go unread."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    parts = re.split(r"\bendmodule\b", text, maxsplit=1)
    if len(parts) != 2:
        return "no endmodule"
    if parts[1].strip():
        return f"text after the first endmodule: '{parts[1].strip()[:60]}'"
    return None


# TREE FROM THE PORT
def walk(design, cells):
    """Final loads of the port through buffers and inverters, with the followers passed."""
    loads = []
    followers = Counter()
    errors = []
    seen = {}
    pending = [(design.net(PORT), False)]
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            if seen[net] != inverted:
                errors.append(f"net {net} is reached with both polarities")
            continue
        seen[net] = inverted
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            names = ", ".join(f"{'port' if i is None else i.name}/{p}" for i, p in drivers) or "nothing"
            errors.append(f"net {net} has {len(drivers)} drivers: {names}")
        for instance, pin in design.loads.get(net, []):
            follower = None if instance is None else cells[instance.master].follower()
            if follower is not None and follower[0] == pin:
                output = cells[instance.master].outputs()[0]
                if output not in instance.pins:
                    errors.append(f"{instance.name} ({instance.master}) has its output {output} open")
                    continue
                followers["inverter" if follower[1] else "buffer"] += 1
                pending.append((design.net(instance.pins[output]), inverted ^ follower[1]))
            else:
                loads.append((instance, pin, inverted))
    return loads, followers, errors


# KINDS
def bypass_synchronizer(design, cells, instance, pin, inverted):
    """Synchronizer whose reset the cell passes on while the select is high, or a reason why it does not."""
    cell = cells[instance.master]
    outputs = cell.outputs()
    if cell.clock_pin is not None:
        return None, "a pin of a sequential cell"
    if len(outputs) != 1 or outputs[0] not in cell.functions:
        return None, "not a single-output combinational cell"
    function, inputs = parse_function(cell.functions[outputs[0]])
    others = [name for name in inputs if name != pin]
    if pin not in inputs or len(others) != 2:
        return None, "not a two-input select"

    sources = {}
    for name in others:
        if name not in instance.pins:
            return None, f"pin {name} is open"
        source, source_pin, source_inverted = reader.source_through_followers(design, cells, instance.pins[name])
        sources[name] = (source, source_pin, source_inverted)
    ports = [name for name in others if sources[name][0] is None]
    flops = [name for name in others if sources[name][0] is not None and reader.is_flop(cells, sources[name][0])]
    if len(ports) != 1 or len(flops) != 1:
        return None, "its inputs are not one reset pin and one synchronizer flop"
    port_pin, flop_pin = ports[0], flops[0]
    flop = sources[flop_pin][0]
    match = re.match(r"(\w+)\.(?:stage2|hold2)\b", flop.name)
    if not match or match.group(1) not in SYNCHRONIZERS:
        return None, f"its flop input comes from {flop.name}, no reset synchronizer's last stage"
    synchronizer = match.group(1)
    if sources[port_pin][1] != SYNCHRONIZERS[synchronizer][0]:
        return None, f"{synchronizer} is paired with {sources[port_pin][1]}"

    # select high passes the pin, select low the synchronizer, both without inversion
    for mode in (False, True):
        for reset in (False, True):
            for stage in (False, True):
                values = {pin: mode ^ inverted,
                          port_pin: reset ^ sources[port_pin][2],
                          flop_pin: stage ^ sources[flop_pin][2]}
                if function(values) != (reset if mode else stage):
                    return None, f"its function {cell.functions[outputs[0]]} is no bypass of {synchronizer}"
    return synchronizer, None


def classify(design, cells, liberty, instance, pin, inverted):
    """Kind of a load and the synchronizer that it bypasses, or an error."""
    polarity = "inverted" if inverted else "true"
    if instance is None:
        return None, None, f"output port {pin}, {PORT} {polarity}, is a load of unknown kind"
    cell = cells[instance.master]
    label = f"{instance.name}/{pin} ({instance.master}), {PORT} {polarity},"
    if not cell.outputs() and len(cell.directions) == 1:
        return DIODE, None, None
    if pin in liberty.test_pins.get(instance.master, ()):
        if inverted:
            return None, None, f"{label} holds its clock gate open while {PORT} is low"
        return CLOCK_GATE, None, None
    synchronizer, reason = bypass_synchronizer(design, cells, instance, pin, inverted)
    if synchronizer is not None:
        return BYPASS.format(SYNCHRONIZERS[synchronizer][1], synchronizer), synchronizer, None
    return None, None, f"{label} is a load of unknown kind: {reason}"


def describe_bypass(design, cells, liberty, instance):
    """Where the bypassed reset goes: active-low reset pins, the ring node's copy, and other logic by what it feeds."""
    output = cells[instance.master].outputs()[0]
    reset_pins = 0
    copies = []
    gate_enables = 0
    others = []
    for sink, pin, inverted in reader.sinks_through_followers(design, cells, instance.pins[output]):
        expressions = [] if sink is None else liberty.asynchronous.get(sink.master, [])
        if not inverted and (f"!{pin}" in expressions or f"{pin}'" in expressions):
            reset_pins += 1
        elif sink is not None and sink.name.startswith(RING_NODE_COPY) and pin == "D" and not inverted:
            copies.append(sink.name)
        elif sink is not None and len(cells[sink.master].outputs()) == 1 and all(
                next_sink is not None and next_pin in liberty.enable_pins.get(next_sink.master, ())
                for next_sink, next_pin, _ in reader.sinks_through_followers(
                    design, cells, sink.pins[cells[sink.master].outputs()[0]])):
            gate_enables += 1
        else:
            others.append(f"{'port' if sink is None else sink.name}/{pin}{' inverted' if inverted else ''}")
    parts = [f"{reset_pins} active-low reset pins"]
    parts += [f"the data pin of the ring node's copy of the core reset ({name})" for name in copies]
    if gate_enables:
        parts.append(f"{gate_enables} gates into clock-gate enables")
    if others:
        parts.append(f"{len(others)} other pins ({', '.join(others[:3])}{', ...' if len(others) > 3 else ''})")
    return ", ".join(parts)


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

try:
    problem = check_single_module(arguments.netlist)
    if problem:
        fail([f"{arguments.netlist}: {problem}"])
    design, cells = reader.load(arguments.netlist, arguments.liberty)
    liberty = read_gating_and_resets(arguments.liberty)
    if design.ports.get(PORT) != "input":
        fail([f"{design.name} has no input port {PORT}"])
    loads, followers, errors = walk(design, cells)

    kinds = Counter()
    polarities = {}
    bypasses = []
    for instance, pin, inverted in loads:
        kind, synchronizer, error = classify(design, cells, liberty, instance, pin, inverted)
        if kind is None:
            errors.append(error)
            continue
        kinds[kind] += 1
        polarities.setdefault(kind, set()).add("inverted" if inverted else "true")
        if synchronizer is not None:
            bypasses.append((synchronizer, instance))
except (reader.NetlistError, OSError) as error:
    fail([str(error)])

if not loads:
    errors.append(f"{PORT} has no load")
for synchronizer, (_, short) in SYNCHRONIZERS.items():
    if not kinds[BYPASS.format(short, synchronizer)]:
        errors.append(f"no bypass select of {synchronizer} on {PORT}")
if errors:
    fail(errors)

buffers, inverters = followers["buffer"], followers["inverter"]
print(f"{PORT}: {buffers} buffer{'s' * (buffers != 1)} and {inverters} inverter{'s' * (inverters != 1)} "
      f"between the port and its loads")
for kind in sorted(kinds):
    print(f"kind {kind}: {kinds[kind]}, {PORT} {' and '.join(sorted(polarities[kind]))}")
for synchronizer, instance in sorted(bypasses, key=lambda pair: (pair[0], pair[1].name)):
    print(f"bypass of {synchronizer} at {instance.name} ({instance.master}) drives "
          f"{describe_bypass(design, cells, liberty, instance)}")
print(f"SCAN MODE PASS: {len(loads)} loads of {PORT} in {len(kinds)} known kinds")
