import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as reader  # noqa: E402

WIDTH = 128
CHAINS = 8

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

try:
    design, cells = reader.load(arguments.netlist, arguments.liberty)
    chains = reader.scan_chains(design, cells, CHAINS)
except (reader.NetlistError, OSError) as error:
    reader.fail(f"PASSTHROUGH FAIL: {error}")

on_chain = {}
for index, (flops, _) in enumerate(chains):
    for flop in flops:
        on_chain[flop.name] = index

errors = []


def single_flop(sinks, what):
    """The one flop D pin among the sinks, ignoring scan continuations."""
    functional = [(instance, pin, inverted) for instance, pin, inverted in sinks
                  if not (instance is not None and pin == "SCD")
                  and not (instance is None and pin.startswith("scan_out["))]
    if len(functional) != 1:
        names = ", ".join(f"{'port' if i is None else i.name}/{p}" for i, p, _ in functional) or "nothing"
        errors.append(f"{what} reaches {len(functional)} loads: {names}")
        return None
    return functional[0]


def check_flop(instance, bit, stage):
    label = f"adc_in[{bit}] stage {stage} ({instance.name})"
    if reader.clock_port(design, cells, instance) != "clk":
        errors.append(f"{label} is not clocked by clk through buffers alone")
    if "SCD" not in instance.pins or "SCE" not in instance.pins:
        errors.append(f"{label} is not a scan flop ({instance.master})")
        return
    source, port, inverted = reader.source_through_followers(design, cells, instance.pins["SCE"])
    if source is not None or port != "scan_en" or inverted:
        errors.append(f"{label} has its scan enable from {source.name if source else port}, not scan_en")
    source, port, _ = reader.source_through_followers(design, cells, instance.pins["SCD"])
    if source is not None and not cells[source.master].outputs():
        errors.append(f"{label} has an undriven scan input")
    if source is not None and cells[source.master].functions.get(port, "") in ("0", "1"):
        errors.append(f"{label} has its scan input tied to a constant")
    if instance.name not in on_chain:
        errors.append(f"{label} is on no scan chain")


stage_flops = []
for bit in range(WIDTH):
    try:
        found = single_flop(reader.sinks_through_followers(design, cells, f"adc_in[{bit}]"), f"adc_in[{bit}]")
        if found is None:
            continue
        first, pin, inverted = found
        if not reader.is_flop(cells, first) or pin != "D" or inverted:
            errors.append(f"adc_in[{bit}] reaches {pin} of {first.name if first else 'a port'}, not a flop's D")
            continue

        outputs = [p for p in cells[first.master].outputs() if p in first.pins]
        found = single_flop(reader.sinks_through_followers(design, cells, first.pins[outputs[0]]),
                            f"stage 1 of adc_in[{bit}]")
        if found is None or len(outputs) != 1:
            continue
        second, pin, inverted = found
        if not reader.is_flop(cells, second) or pin != "D" or inverted:
            errors.append(f"stage 1 of adc_in[{bit}] reaches {pin} of {second.name if second else 'a port'}")
            continue

        outputs = [p for p in cells[second.master].outputs() if p in second.pins]
        found = single_flop(reader.sinks_through_followers(design, cells, second.pins[outputs[0]]),
                            f"stage 2 of adc_in[{bit}]")
        if found is None or len(outputs) != 1:
            continue
        port, pin, inverted = found
        if port is not None or pin != f"adc_out[{bit}]" or inverted:
            errors.append(f"stage 2 of adc_in[{bit}] reaches {pin} of {port.name if port else 'a port'}, "
                          f"not adc_out[{bit}]")
            continue

        check_flop(first, bit, 1)
        check_flop(second, bit, 2)
        stage_flops.extend([first.name, second.name])
    except reader.NetlistError as error:
        errors.append(f"adc_in[{bit}]: {error}")

if len(set(stage_flops)) != len(stage_flops):
    errors.append("some pass-through flops serve more than one bit")

for error in errors[:40]:
    print(error)
if errors:
    print(f"PASSTHROUGH FAIL: {len(errors)} faults in {WIDTH} bits")
    sys.exit(1)
chain_use = sorted({on_chain[name] for name in stage_flops})
print(f"PASSTHROUGH PASS: {WIDTH} bits, each through two clk scan flops, on chains {chain_use}")
