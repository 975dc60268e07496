import re
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pin = None

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def follower(self):
        """Input pin and polarity when the cell only repeats one input, else None."""
        outputs = self.outputs()
        if len(outputs) != 1 or self.clock_pin:
            return None
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        if len(inputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return inputs[0], True
        return None


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|clocked_on)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                    elif kind == "ff" and cell is not None:
                        cell.clock_pin = ""
                match_attribute = attribute.match(line)
                if match_attribute and cell is not None:
                    key, value = match_attribute.groups()
                    if key == "clocked_on":
                        cell.clock_pin = value.strip()
                    elif pin is not None and key == "direction":
                        cell.directions[pin] = value.strip()
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


# VERILOG
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    netlist = Netlist()
    widths = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError("unexpected end of netlist")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but read '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def read_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expand(name):
        name = plain(name)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read_expression():
        """Bits of a connection, most significant first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(read_expression())
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                bits = list(digits.zfill(int(size)))
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                bits = list(format(number, "b").zfill(int(size)))
            return ["1'b" + bit for bit in bits[-int(size):]]
        name = plain(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return expand(name)

    take("module")
    netlist.name = plain(take())
    while take() != ";":
        pass
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            bits = None
            if peek() == "[":
                bits = read_range()
            while True:
                name = plain(take())
                if bits:
                    widths[name] = bits
                if token != "wire":
                    for bit in expand(name):
                        netlist.ports[bit] = token
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = read_expression()
            take("=")
            right = read_expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths near token {position}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
        else:
            master = token
            if peek() == "#":
                raise NetlistError(f"parameterized instance of {master} is not expected")
            instance = Instance(plain(take()), master)
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if peek() == ")" else read_expression()
                take(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance.name] = instance
    return netlist


def connect(netlist, cells):
    """Fill driver and load lists, checking every master against the libraries."""
    for instance in netlist.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            raise NetlistError(f"{instance.name}: no library view for {instance.master}")
        for pin, net in instance.pins.items():
            base = pin.split("[")[0]
            direction = cell.directions.get(pin, cell.directions.get(base))
            if direction is None:
                raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
            net = netlist.net(net)
            if direction == "output":
                netlist.drivers[net].append((instance, pin))
            else:
                netlist.loads[net].append((instance, pin))
    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            netlist.drivers[net].append((None, port))
        elif direction == "output":
            netlist.loads[net].append((None, port))


def load(netlist_path, liberty_paths):
    cells = read_liberty(liberty_paths)
    netlist = read_verilog(netlist_path)
    connect(netlist, cells)
    return netlist, cells


# TRACING
def driver_of(netlist, net):
    drivers = netlist.drivers.get(netlist.net(net), [])
    if len(drivers) != 1:
        raise NetlistError(f"net {net} has {len(drivers)} drivers")
    return drivers[0]


def source_through_followers(netlist, cells, net):
    """Walk back from a net through buffers and inverters; returns the source and the inversion."""
    inverted = False
    for _ in range(256):
        instance, pin = driver_of(netlist, net)
        if instance is None:
            return None, pin, inverted
        follower = cells[instance.master].follower()
        if follower is None:
            return instance, pin, inverted
        input_pin, inverting = follower
        inverted ^= inverting
        net = instance.pins[input_pin]
    raise NetlistError(f"follower chain from {net} does not end")


def sinks_through_followers(netlist, cells, net, inverted=False):
    """Every load reached from a net through buffers and inverters, with its inversion."""
    sinks = []
    pending = [(netlist.net(net), inverted)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            # Antenna diodes load a net but have no output, so no signal goes on from them.
            if instance is not None and not cells[instance.master].outputs():
                continue
            follower = None if instance is None else cells[instance.master].follower()
            if follower is not None:
                output = cells[instance.master].outputs()[0]
                pending.append((netlist.net(instance.pins[output]), parity ^ follower[1]))
            else:
                sinks.append((instance, pin, parity))
    return sinks


def fail(message):
    print(message)
    sys.exit(1)


# SCAN CHAINS
def is_flop(cells, instance):
    return instance is not None and cells[instance.master].clock_pin is not None


def scan_chains(netlist, cells, count):
    """Each chain from scan_in[c] to scan_out[c]: its flops in shift order and its inversion."""
    chains = []
    for index in range(count):
        flops = []
        parity = False
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            sinks = sinks_through_followers(netlist, cells, net, parity)
            scan_sinks = [(instance, pin, inverted) for instance, pin, inverted in sinks
                          if instance is not None and pin == "SCD"]
            port_sinks = [(pin, inverted) for instance, pin, inverted in sinks
                          if instance is None and pin == f"scan_out[{index}]"]
            if len(scan_sinks) > 1:
                names = ", ".join(instance.name for instance, _, _ in scan_sinks)
                raise NetlistError(f"chain {index} forks after {len(flops)} flops into {names}")
            if scan_sinks and port_sinks:
                raise NetlistError(f"chain {index} reaches scan_out[{index}] and goes on after {len(flops)} flops")
            if port_sinks:
                return_parity = port_sinks[0][1]
                chains.append((flops, return_parity))
                break
            if not scan_sinks:
                raise NetlistError(f"chain {index} ends after {len(flops)} flops without reaching scan_out[{index}]")
            flop, _, parity = scan_sinks[0]
            if flop.name in seen:
                raise NetlistError(f"chain {index} loops at {flop.name}")
            seen.add(flop.name)
            flops.append(flop)
            outputs = [pin for pin in cells[flop.master].outputs() if pin in flop.pins]
            onward = [pin for pin in outputs
                      if any(i is not None and p == "SCD" or i is None and p.startswith("scan_out")
                             for i, p, _ in sinks_through_followers(netlist, cells, flop.pins[pin]))]
            if len(onward) != 1:
                raise NetlistError(f"chain {index}: {flop.name} continues from {len(onward)} outputs")
            function = cells[flop.master].functions.get(onward[0], "").replace(" ", "")
            parity ^= function.startswith("!") or function.endswith("N")
            net = flop.pins[onward[0]]
    return chains


def clock_port(netlist, cells, instance):
    """Port that clocks a flop through buffers and an even count of inverters, or None."""
    pin = cells[instance.master].clock_pin
    source, port, inverted = source_through_followers(netlist, cells, instance.pins[pin])
    if source is not None or inverted:
        return None
    return port
