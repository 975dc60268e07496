"""Functional patch that brings a layout to a newly synthesized netlist of the block."""

import argparse
import fnmatch
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile
import time
from collections import defaultdict

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
DRIVE = re.compile(r"_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PATTERNS = 2048  # random patterns per net for the functional match
MAX_ROUNDS = 60  # solver rounds before the match gives up
GROUPS = 12  # miters in each round, whatever the thread count
HARD_CONE = 250  # gates of new logic behind one check that the solver is not asked to prove


def fail(message):
    print(f"eco_patch: FAIL {message}")
    sys.exit(1)


# LIBERTY
def parse_function(text):
    """A Liberty function as a tree: ('var', pin), ('const', 0 or 1), ('not', x), ('and'|'or'|'xor', [x...])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = sums()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def products():
        items = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            items.append(primary())
        return items[0] if len(items) == 1 else ("and", items)

    def exclusive():
        items = [products()]
        while peek() == "^":
            take()
            items.append(products())
        return items[0] if len(items) == 1 else ("xor", items)

    def sums():
        items = [exclusive()]
        while peek() == "+":
            take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else ("or", items)

    tree = sums()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.sequential = False
        self.trees = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def leaf(self):
        """Registers, latches, clock gates and macros end the combinational logic."""
        return self.sequential or not self.outputs() or not self.functions

    def tree(self, pin):
        if pin not in self.trees:
            self.trees[pin] = parse_function(self.functions[pin])
        return self.trees[pin]

    def follower(self):
        """The input that a one-input cell repeats unchanged, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.leaf() or len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0] if self.tree(outputs[0]) == ("var", inputs[0]) else None

    def constant(self):
        outputs = self.outputs()
        if self.inputs() or len(outputs) != 1 or outputs[0] not in self.functions:
            return None
        tree = self.tree(outputs[0])
        return tree[1] if tree[0] == "const" else None


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|type|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|bus_type|bit_from|bit_to|clock_gating_integrated_cell)'
                           r'\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        types = {}
        cell = pin = kind = type_name = None
        depth = pin_depth = 0
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    what, name = match.groups()
                    if what == "type":
                        type_name = name
                        types[name] = [0, 0]
                    elif what == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        pin = None
                    elif what in ("pin", "bus") and cell is not None and pin is None:
                        pin, kind, pin_depth = name, what, depth
                    elif what in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                found = attribute.match(line)
                if found:
                    key, value = found.group(1), found.group(2).strip()
                    if key in ("bit_from", "bit_to") and cell is None and type_name:
                        types[type_name][key == "bit_to"] = int(value)
                    elif key == "clock_gating_integrated_cell" and cell is not None:
                        cell.sequential = True
                    elif pin is not None and key == "direction":
                        cell.directions[pin] = value
                    elif pin is not None and key == "function":
                        cell.functions[pin] = value
                    elif pin is not None and key == "bus_type" and kind == "bus":
                        cell.buses[pin] = tuple(types[value])
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


# VERILOG
class Netlist:
    def __init__(self):
        self.ports = {}       # bit -> direction
        self.instances = {}   # name -> (master, {pin bit: net})
        self.driver = {}      # net -> (instance, pin), or ("", port bit) for an input
        self.loads = defaultdict(list)
        self.outputs = {}     # output port bit -> net


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path, cells):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    ranges = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}', read '{token}' at token {position}")
        position += 1
        return token

    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def expression():
        token = take()
        if token == "{":
            items = []
            while True:
                items += expression()
                if take() == "}":
                    return items
        if re.match(r"\d*'", token):
            size, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(number >> index) & 1}" for index in range(int(size or 1) - 1, -1, -1)]
        name = plain(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            low = high
            if tokens[position] == ":":
                take(":")
                low = int(take())
            take("]")
            return [f"{name}[{index}]" for index in span(high, low)]
        if name in ranges:
            return [f"{name}[{index}]" for index in span(*ranges[name])]
        return [name]

    take("module")
    take()
    while take() != ";":
        pass
    while position < len(tokens):
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = plain(take())
                if width:
                    ranges[name] = width
                if token != "wire":
                    for bit in ([f"{name}[{index}]" for index in span(*width)] if width else [name]):
                        netlist.ports[bit] = token
                if take() == ";":
                    break
            continue
        if token == "assign":
            fail(f"{path}: an assignment, which a mapped netlist should not hold")
        master = token
        name = plain(take())
        if master not in cells:
            fail(f"{path}: {name} is a {master}, which no Liberty file holds")
        cell = cells[master]
        pins = {}
        take("(")
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            nets = expression() if tokens[position] != ")" else []
            take(")")
            if pin in cell.buses:
                names = [f"{pin}[{index}]" for index in span(*cell.buses[pin])]
                if len(names) != len(nets):
                    fail(f"{path}: {name}/{pin} has {len(nets)} bits, its Liberty {len(names)}")
                pins.update(zip(names, nets))
            elif len(nets) == 1:
                pins[pin] = nets[0]
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances[name] = (master, pins)

    for bit, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[bit] = ("", bit)
        else:
            netlist.outputs[bit] = bit
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            if cell.directions.get(pin.split("[")[0]) == "output":
                if net in netlist.driver:
                    fail(f"{path}: {net} has two drivers")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


# NET FUNCTIONS
class Logic:
    """The combinational view of a netlist: every net is a leaf (register, latch, clock gate or macro output by
    name and pin, input port, constant) or the output of a gate. Cells that repeat their input are
    transparent, so a net stands for the net that its buffers repeat."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.source = {}
        self.order = []

    def leaf(self, net):
        if net.startswith("1'b"):
            return f"const {net[3]}"
        if net not in self.netlist.driver:
            return f"open {net}"
        name, pin = self.netlist.driver[net]
        if not name:
            return f"port {pin}"
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.constant() is not None:
            return f"const {cell.constant()}"
        if cell.leaf():
            return f"seq {register_name(name)} {pin}"
        return None

    def resolve(self, net):
        """The net that a chain of buffers repeats."""
        while True:
            if net.startswith("1'b") or net not in self.netlist.driver:
                return net
            name, _ = self.netlist.driver[net]
            if not name:
                return net
            master, pins = self.netlist.instances[name]
            follower = self.cells[master].follower()
            if not follower:
                return net
            net = pins.get(follower, "1'b0")

    def gate_inputs(self, net):
        name, pin = self.netlist.driver[net]
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        return cell, pin, {input_pin: self.resolve(pins.get(input_pin, "1'b0")) for input_pin in cell.inputs()}

    def topological(self):
        """Every resolved net, inputs before outputs."""
        seen = set()
        order = []
        for start in list(self.netlist.driver) + [net for net in self.netlist.loads]:
            start = self.resolve(start)
            if start in seen:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                if self.leaf(net) is None:
                    _, _, inputs = self.gate_inputs(net)
                    for value in inputs.values():
                        if value not in seen:
                            stack.append((value, False))
        self.order = order
        return order


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    items = [evaluate(item, values, mask) for item in tree[1]]
    result = items[0]
    for item in items[1:]:
        if kind == "and":
            result &= item
        elif kind == "or":
            result |= item
        else:
            result ^= item
    return result


def simulate(logic, leaf_values, mask):
    values = {}
    for net in logic.order:
        leaf = logic.leaf(net)
        if leaf is not None:
            if leaf.startswith("const"):
                values[net] = mask if leaf.endswith("1") else 0
            else:
                values[net] = leaf_values(leaf)
            continue
        cell, pin, inputs = logic.gate_inputs(net)
        values[net] = evaluate(cell.tree(pin), {key: values[value] for key, value in inputs.items()}, mask)
    return values


class Formula:
    """Clauses in DIMACS numbering, with Tseitin variables for the gates."""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]  # variable 1 is true

    def new(self):
        self.count += 1
        return self.count

    def encode(self, tree, literals):
        kind = tree[0]
        if kind == "var":
            return literals[tree[1]]
        if kind == "const":
            return 1 if tree[1] else -1
        if kind == "not":
            return -self.encode(tree[1], literals)
        items = [self.encode(item, literals) for item in tree[1]]
        if kind == "xor":
            result = items[0]
            for item in items[1:]:
                output = self.new()
                self.clauses += [[-output, result, item], [-output, -result, -item],
                                 [output, -result, item], [output, result, -item]]
                result = output
            return result
        output = self.new()
        if kind == "and":
            self.clauses += [[-output, item] for item in items]
            self.clauses.append([output] + [-item for item in items])
        else:
            self.clauses += [[output, -item] for item in items]
            self.clauses.append([-output] + items)
        return output

    def solve(self, command, goals, workers, seconds):
        """One run of the solver for each goal clause, at most workers side by side. For each goal: a model, or
        None where none exists. The solver takes no bound on its work, so every run goes to its answer, and one
        that passes the given seconds fails the stage rather than leave its goal open: an open goal would make
        the patch depend on the machine's speed and load."""
        results = [None] * len(goals)
        longest = 0.0
        with tempfile.TemporaryDirectory() as folder:
            body = "".join(" ".join(map(str, clause)) + " 0\n" for clause in self.clauses)
            waiting = list(range(len(goals)))
            running = {}
            try:
                while waiting or running:
                    while waiting and len(running) < workers:
                        index = waiting.pop(0)
                        path = os.path.join(folder, f"miter{index}.cnf")
                        with open(path, "w") as handle:
                            handle.write(f"p cnf {self.count} {len(self.clauses) + 1}\n{body}")
                            handle.write(" ".join(map(str, goals[index])) + " 0\n")
                        output = open(os.path.join(folder, f"miter{index}.out"), "w+")
                        running[index] = (subprocess.Popen(shlex.split(command) + [path, os.devnull], stdout=output,
                                                           stderr=subprocess.STDOUT), output, time.monotonic())
                    time.sleep(0.05)
                    for index, (run, output, started) in list(running.items()):
                        if run.poll() is None:
                            if time.monotonic() - started > seconds:
                                fail(f"the solver passed its limit of {seconds:g} s on group {index + 1} of "
                                     f"{len(goals)}, which the patch must not leave open")
                            continue
                        longest = max(longest, time.monotonic() - started)
                        output.seek(0)
                        text = output.read()
                        output.close()
                        del running[index]
                        results[index] = solver_answer(run.returncode, text, goals[index], self.count)
            finally:
                for run, output, _ in running.values():
                    run.kill()
                    run.wait()
                    output.close()
        return results, longest


def solver_answer(status, text, goal, count):
    """The model of an answer with exit 10, None for one with exit 20. Any other answer fails the stage: an
    exit code without its status line, a line that is not read, or a model that leaves out a variable or does
    not meet the goal."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("c ")]
    status_lines = [line for line in lines if line.startswith("s ")]
    values = [value for line in lines if line.startswith("v ") for value in line.split()[1:]]
    unread = [line for line in lines if not line.startswith(("s ", "v "))]
    expected = {10: "s SATISFIABLE", 20: "s UNSATISFIABLE"}.get(status)
    if expected is None or status_lines != [expected] or unread:
        fail(f"the solver ended with {status} and an answer that is not read: {text[-300:]!r}")
    if status == 20:
        if values:
            fail("the solver gave values with no model")
        return None
    if not values or values[-1] != "0" or not all(re.fullmatch(r"-?[1-9]\d*", value) for value in values[:-1]):
        fail(f"the solver's model is not read: {text[-300:]!r}")
    model = {int(value) for value in values[:-1]}
    if len(model) != count or {abs(value) for value in model} != set(range(1, count + 1)):
        fail(f"the solver's model gives {len(model)} values for {count} variables")
    if not any(literal in model for literal in goal):
        fail("the solver's model does not meet its goal")
    return model


def match_nets(old_logic, new_logic, old_reachable, endpoint_pairs, solver, workers, seconds, log):
    """Pairs each net of the new netlist with a net of the old one that has the same function of the leaves,
    proved by the solver: a gate of the new netlist, its inputs taken from their partners, must equal its
    partner, for all pairs at once. By induction from the leaves every pair is then equal. Endpoint pairs
    (new net, old net) are proved alongside and never stand in for a net. Each model that the solver finds
    becomes patterns of the simulation, which parts the nets that it tells apart."""
    generator = random.Random(20261)
    bits = {}

    # Even patterns, then sparse and dense ones, which reach the rare values that a compare with a constant
    # decodes.
    def random_leaf(leaf):
        if leaf not in bits:
            sparse = dense = generator.getrandbits(PATTERNS // 2)
            for _ in range(2):
                sparse &= generator.getrandbits(PATTERNS // 2)
                dense |= generator.getrandbits(PATTERNS // 2)
            bits[leaf] = (generator.getrandbits(PATTERNS) << PATTERNS) | (sparse << (PATTERNS // 2)) | dense
        return bits[leaf]

    width = 2 * PATTERNS
    mask = (1 << width) - 1
    old_values = simulate(old_logic, random_leaf, mask)
    new_values = simulate(new_logic, random_leaf, mask)

    # Old gates once; new gates each round, with their inputs taken from their partners.
    formula = Formula()
    leaves = {}

    def leaf_literal(leaf):
        if leaf.startswith("const"):
            return 1 if leaf.endswith("1") else -1
        if leaf not in leaves:
            leaves[leaf] = formula.new()
        return leaves[leaf]

    old_literal = {}
    for net in old_logic.order:
        leaf = old_logic.leaf(net)
        if leaf is not None:
            old_literal[net] = leaf_literal(leaf)
            continue
        cell, pin, inputs = old_logic.gate_inputs(net)
        old_literal[net] = formula.encode(cell.tree(pin), {key: old_literal[value] for key, value in inputs.items()})
    base = len(formula.clauses)
    base_count = formula.count

    longest_run = 0.0
    for round_number in range(1, MAX_ROUNDS + 1):
        classes = defaultdict(list)
        for net in old_logic.order:
            classes[old_values[net]].append(net)
        for members in classes.values():
            members.sort(key=lambda net: (net not in old_reachable, old_logic.leaf(net) is None, net))
        partner = {}
        for net in new_logic.order:
            leaf = new_logic.leaf(net)
            if leaf is not None and not leaf.startswith("const"):
                continue
            members = classes.get(new_values[net])
            if members:
                partner[net] = members[0]
            elif new_values[net] in (0, mask):
                partner[net] = f"1'b{int(new_values[net] == mask)}"
        pairs = {(new_net, old_net) for new_net, old_net in endpoint_pairs if new_values[new_net] == old_values[old_net]}

        del formula.clauses[base:]
        formula.count = base_count
        new_literal = {}

        def literal_of(net):
            if net in partner:
                value = partner[net]
                return (1 if value.endswith("1") else -1) if value.startswith("1'b") else old_literal[value]
            return new_literal[net]

        checks = []
        for net in new_logic.order:
            leaf = new_logic.leaf(net)
            if leaf is not None:
                new_literal[net] = leaf_literal(leaf)
                continue
            cell, pin, inputs = new_logic.gate_inputs(net)
            own = formula.encode(cell.tree(pin), {key: literal_of(value) for key, value in inputs.items()})
            new_literal[net] = own
            if net in partner:
                checks.append(((net, partner[net]), own, literal_of(net)))
        for new_net, old_net in sorted(pairs):
            checks.append(((new_net, old_net), literal_of(new_net), old_literal[old_net]))
        # Checks whose new logic up to the partners is large, a multiplier that synthesis built anew, say, are
        # left to the simulation and to the equivalence check of the finished layout. In release 1.1 the proved
        # checks reach 95 gates and those of the Farrow multipliers start at 627, so the limit is clear of both.
        unpaired_cone = {}

        def cone_size(net, limit=HARD_CONE):
            seen = set()
            stack = [net]
            while stack and len(seen) <= limit:
                current = stack.pop()
                if current in seen or new_logic.leaf(current) is not None:
                    continue
                if current != net and current in partner:
                    continue
                seen.add(current)
                _, _, inputs = new_logic.gate_inputs(current)
                stack.extend(inputs.values())
            return len(seen)

        differences = {}
        assumed = set()
        for key, own, other in checks:
            if own == other:
                continue
            start = key[0]
            if start not in unpaired_cone:
                unpaired_cone[start] = cone_size(start) if new_logic.leaf(start) is None else 0
            if unpaired_cone[start] > HARD_CONE:
                assumed.add(key)
                continue
            difference = formula.new()
            formula.clauses += [[-difference, own, other], [-difference, -own, -other]]
            differences[difference] = key
        variables = list(differences)
        generator.shuffle(variables)
        # The grouping decides which models the solver returns, and so the patch, so it never follows the thread
        # count.
        groups = [group for group in (variables[index::GROUPS] for index in range(GROUPS)) if group]
        results, longest = formula.solve(solver, groups, workers, seconds)
        longest_run = max(longest_run, longest)
        models = [result for result in results if result is not None]
        if not models:
            log(f"match: {len(partner)} nets and {len(pairs)} of {len(endpoint_pairs)} endpoints equal in "
                f"{round_number} rounds, {len(assumed)} of them alike in simulation only")
            for key in sorted(assumed)[:20]:
                log(f"match:   alike in simulation only: {' against '.join(key)}")
            proved_cone = max([unpaired_cone[key[0]] for key in differences.values()], default=0)
            assumed_cones = sorted(cone_size(key[0], len(new_logic.order)) for key in assumed)
            log(f"match: cones of new logic up to {proved_cone} gates proved"
                + (f", {assumed_cones[0]} to {assumed_cones[-1]} gates left to simulation" if assumed_cones else "")
                + f", limit {HARD_CONE}")
            log(f"match: longest run of the solver {longest_run:.1f} s, limit {seconds:g} s")
            return partner, pairs, assumed

        # Each model, and patterns near it with each leaf turned at a chance of one in 64, join the simulation.
        # A model always parts some pair that the simulation held equal, so every round makes progress.
        near = {}

        def model_leaf(leaf):
            if leaf not in near:
                pattern = 0
                for model in models:
                    start = int(leaves[leaf] in model) if leaf in leaves else generator.getrandbits(1)
                    turned = generator.getrandbits(64)
                    for _ in range(5):
                        turned &= generator.getrandbits(64)
                    pattern = (pattern << 64) | ((start * 0xFFFFFFFFFFFFFFFF) ^ turned) & ~1 | start
                near[leaf] = pattern
            return near[leaf]

        step = (1 << (64 * len(models))) - 1
        old_more = simulate(old_logic, model_leaf, step)
        new_more = simulate(new_logic, model_leaf, step)
        parted = sum(1 for new_net, old_net in partner.items()
                     if not old_net.startswith("1'b") and new_more[new_net] != old_more[old_net])
        for net in old_values:
            old_values[net] = (old_values[net] << (64 * len(models))) | old_more[net]
        for net in new_values:
            new_values[net] = (new_values[net] << (64 * len(models))) | new_more[net]
        width += 64 * len(models)
        mask = (1 << width) - 1
        log(f"match: round {round_number}, {len(models)} models part {parted} of {len(checks)} pairs")
    fail(f"no proof after {MAX_ROUNDS} rounds of the solver")


def endpoints(netlist, cells):
    """(instance or '', pin or port bit) -> net, for every input of a register, latch, clock gate or macro and
    every output port."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell.leaf() or cell.constant() is not None:
            continue
        for pin, net in pins.items():
            if cell.directions.get(pin.split("[")[0]) == "input":
                found[name, pin] = net
    for bit, net in netlist.outputs.items():
        found["", bit] = net
    return found


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]\\$\"{};]", text) else text


# PATCH
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist written from the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--keep", action="append", default=[],
                        help="output ports that the layout drives in its own way, such as the scan outputs")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--solver", required=True, help="SAT solver command that takes a DIMACS file and a proof file")
    parser.add_argument("--threads", type=int, default=1, help="runs of the solver side by side, one core each")
    parser.add_argument("--solver-seconds", type=float, required=True,
                        help="time after which a run of the solver fails the stage")
    parser.add_argument("--out", required=True, help="patch as Tcl data")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco1_", help="start of the names of the patch's cells and nets")
    arguments = parser.parse_args()
    prefix = arguments.prefix

    began = time.time()

    def log(text):
        print(f"eco_patch: {text}" + (f" ({time.time() - began:.0f} s)" if text.startswith("match") else ""),
              flush=True)

    cells = read_liberty(arguments.liberty)
    old = read_verilog(arguments.old, cells)
    new = read_verilog(arguments.new, cells)

    # REGISTERS, MACROS AND CLOCK GATES
    # They pair by name; synthesis appends the register's kind to its name, and the layout keeps it. The layout's
    # flops are the scan twins of the synthesized ones.
    def sequential(netlist):
        table = {}
        for name, (master, _) in netlist.instances.items():
            cell = cells[master]
            if cell.leaf() and cell.constant() is None and cell.outputs():
                key = register_name(name)
                if key in table:
                    fail(f"two cells are named {key}")
                table[key] = name
        return table

    old_sequential = sequential(old)
    new_sequential = sequential(new)
    added = sorted(set(new_sequential) - set(old_sequential))
    removed = sorted(set(old_sequential) - set(new_sequential))
    for key in added + removed:
        netlist = new if key in new_sequential else old
        master = netlist.instances[new_sequential.get(key) or old_sequential[key]][0]
        if cells[master].name.startswith("RM_") or not cells[master].sequential:
            fail(f"macro {key} is added or removed, which an ECO cannot do")
    for key in sorted(set(new_sequential) & set(old_sequential)):
        old_master = old.instances[old_sequential[key]][0]
        new_master = new.instances[new_sequential[key]][0]
        if DRIVE.sub("", old_master).replace("sdf", "df") != DRIVE.sub("", new_master):
            fail(f"{key} changes from {old_master} to {new_master}, which this patch does not handle")

    # NETS OF THE LAYOUT
    # Nets are matched against the layout's own netlist, not its synthesized one: repair rewired some gates that
    # kept their names (an inverter that now takes another net, say), so a name alone does not tell a function.
    # Every net of the layout is reached through its driver's pin.
    old_logic = Logic(old, cells)
    new_logic = Logic(new, cells)
    old_logic.topological()
    new_logic.topological()
    reachable = {}
    for net in old_logic.order:
        if net in old.driver:
            name, pin = old.driver[net]
            reachable[net] = ("pin", name, pin) if name else ("port", pin)

    # CHANGED ENDPOINTS
    # An input of a register, macro or clock gate, or an output port, whose net is not proved equal to the net
    # at the same place in the release.
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    places = []
    for (name, pin), net in sorted(new_ends.items()):
        key = register_name(name) if name else ""
        if name and key not in old_sequential:
            continue
        if not name and any(fnmatch.fnmatchcase(pin, pattern) for pattern in arguments.keep):
            continue
        old_key = (old_sequential[key] if name else "", pin)
        old_net = old_ends.get(old_key)
        places.append((old_key, new_logic.resolve(net), old_logic.resolve(old_net) if old_net else None))
    endpoint_pairs = [(net, old_net) for _, net, old_net in places if old_net is not None]
    partner, proved, assumed = match_nets(old_logic, new_logic, reachable, endpoint_pairs, arguments.solver,
                                          max(1, arguments.threads), arguments.solver_seconds, log)
    changed = []
    changed_registers = set()
    for old_key, net, old_net in places:
        if old_net is not None and (net, old_net) in proved:
            continue
        changed.append((old_key, net))
        name = old_key[0]
        if name and cells[old.instances[name][0]].sequential:
            changed_registers.add(register_name(name))

    # CONE COPY
    # A net with a partner in the layout is reused; any other is built from the new netlist's cells.
    new_cells = {}
    references = {}

    def reference(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in references:
                stack.pop()
                continue
            resolved = new_logic.resolve(current)
            found = partner.get(resolved)
            leaf = new_logic.leaf(resolved)
            if found is not None and found.startswith("1'b"):
                references[current] = ("const", found[3])
            elif leaf is not None and leaf.startswith("const"):
                references[current] = ("const", leaf[-1])
            elif found is not None and found in reachable:
                references[current] = reachable[found]
            elif leaf is not None and leaf.startswith("port"):
                references[current] = ("port", leaf.split()[1])
            elif leaf is not None and leaf.startswith("seq"):
                key = leaf.split()[1]
                if key in old_sequential:
                    references[current] = ("pin", old_sequential[key], leaf.split()[2])
                else:
                    references[current] = ("net", prefix + resolved)
            elif leaf is not None:
                fail(f"net {current} of the new netlist has no driver")
            else:
                name, _ = new.driver[resolved]
                master, pins = new.instances[name]
                waiting = [value for value in (pins.get(pin) for pin in cells[master].inputs())
                           if value and value not in references]
                if waiting:
                    stack.extend(waiting)
                    continue
                new_cells[name] = (master, pins)
                references[current] = ("net", prefix + resolved)
            stack.pop()
        return references[net]

    for key in added:
        name = new_sequential[key]
        new_cells[name] = new.instances[name]
    for _, net in changed:
        reference(net)
    while True:
        pending = [net for name, (master, pins) in list(new_cells.items()) for pin, net in pins.items()
                   if cells[master].directions.get(pin.split("[")[0]) == "input" and net not in references]
        if not pending:
            break
        for net in pending:
            reference(net)

    # CHECK
    # Every changed endpoint, built from the patch's cells on the layout's nets, must take the new netlist's value
    # in a fresh random simulation, and every other endpoint must keep its value.
    generator = random.Random(7)
    mask = (1 << 1024) - 1
    bits = {}

    def random_leaf(leaf):
        if leaf not in bits:
            bits[leaf] = generator.getrandbits(1024)
        return bits[leaf]

    old_values = simulate(old_logic, random_leaf, mask)
    new_values = simulate(new_logic, random_leaf, mask)
    built = {}
    cell_of = {}
    for name, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if cells[master].directions.get(pin.split("[")[0]) == "output":
                cell_of[prefix + net] = (name, pin)

    def patched(entry):
        kind = entry[0]
        if kind == "const":
            return mask if entry[1] == "1" else 0
        if kind == "port":
            return random_leaf(f"port {entry[1]}")
        if kind == "pin":
            return old_values[old_logic.resolve(old.instances[entry[1]][1][entry[2]])]
        if entry[1] not in built:
            name, pin = cell_of[entry[1]]
            master, pins = new_cells[name]
            if cells[master].leaf():
                built[entry[1]] = random_leaf(f"seq {register_name(name)} {pin}")
            else:
                built[entry[1]] = evaluate(cells[master].tree(pin),
                                           {key: patched(references[pins[key]]) for key in cells[master].inputs()},
                                           mask)
        return built[entry[1]]

    for old_key, net in changed:
        if patched(references[net]) != new_values[net]:
            fail(f"the patch does not rebuild {old_key[0] or 'port'} {old_key[1]}")
    for old_key, net, old_net in places:
        if (old_key, net) not in changed and old_values[old_net] != new_values[net]:
            fail(f"{old_key[0] or 'port'} {old_key[1]} differs but is left unchanged")
    log(f"patch rebuilds every changed endpoint in simulation")

    # WRITE
    def word(entry):
        return "{" + " ".join(tcl_word(part) for part in entry) + "}"

    registers_added = [new_sequential[key] for key in added]
    lines = ["set eco_cells {"]
    for name, (master, pins) in sorted(new_cells.items()):
        connections = []
        for pin, net in sorted(pins.items()):
            if cells[master].directions.get(pin.split("[")[0]) == "output":
                connections.append(f"{tcl_word(pin)} {word(('net', prefix + net))}")
            else:
                connections.append(f"{tcl_word(pin)} {word(references[net])}")
        cell_name = name if name in registers_added else prefix + name
        lines.append(f"    {{{tcl_word(cell_name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for (name, pin), net in changed:
        lines.append(f"    {{{tcl_word(name) if name else '{}'} {tcl_word(pin)} {word(references[net])}}}")
    lines.append("}")
    lines.append("set eco_registers_added {" + " ".join(tcl_word(name) for name in registers_added) + "}")
    lines.append("set eco_registers_removed {" + " ".join(tcl_word(old_sequential[key]) for key in removed) + "}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = [("registers_added", len(added)), ("registers_removed", len(removed)),
              ("registers_changed", len(changed_registers)),
              ("combinational_cells_added", len(new_cells) - len(registers_added)),
              ("endpoints_reconnected", len(changed)),
              ("nets_reused", sum(1 for entry in references.values() if entry[0] in ("pin", "port"))),
              ("pairs_alike_in_simulation_only", len(assumed))]
    with open(arguments.summary, "w") as handle:
        for key, value in counts:
            handle.write(f"{key} {value}\n")
            log(f"{key} {value}")
    for key in sorted(changed_registers):
        log(f"changed cone at {key}")
    for key in added:
        log(f"new register {key}")
    for (name, pin), _ in changed:
        if not name or not cells[old.instances[name][0]].sequential:
            log(f"changed endpoint {name or 'port'} {pin}")


if __name__ == "__main__":
    main()
