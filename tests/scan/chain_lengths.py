import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "netlist"))
import netlist as reader  # noqa: E402

CHAINS = 8
RING_CHAIN = 7

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("liberty", nargs="+")
parser.add_argument("--plusargs", required=True)
arguments = parser.parse_args()

try:
    design, cells = reader.load(arguments.netlist, arguments.liberty)
    chains = reader.scan_chains(design, cells, CHAINS)
except (reader.NetlistError, OSError) as error:
    reader.fail(f"SCAN FAIL: {error}")

# CLOCK OF EACH CHAIN
errors = []
for index, (flops, _) in enumerate(chains):
    wanted = "ring_clk" if index == RING_CHAIN else "clk"
    for flop in flops:
        port = reader.clock_port(design, cells, flop)
        if port is None:
            source, _, _ = reader.source_through_followers(design, cells, flop.pins[cells[flop.master].clock_pin])
            if source is not None and "SCE" in source.pins:
                source, port, _ = reader.source_through_followers(design, cells, source.pins["CLK"])
        if port != wanted:
            errors.append(f"chain {index}: {flop.name} is clocked from {port}, not {wanted}")

# FLOPS LEFT OFF THE CHAINS
stitched = {flop.name for flops, _ in chains for flop in flops}
loose = [instance.name for instance in design.instances.values()
         if "SCD" in instance.pins and instance.name not in stitched]
for name in loose[:10]:
    errors.append(f"scan flop {name} is on no chain")

for error in errors[:40]:
    print(error)
if errors:
    print(f"SCAN FAIL: {len(errors)} faults in the chains")
    sys.exit(1)

with open(arguments.plusargs, "w") as handle:
    for index, (flops, inverted) in enumerate(chains):
        print(f"chain {index}: {len(flops)} flops{', inverting' if inverted else ''}")
        handle.write(f"+length{index}={len(flops)}\n+invert{index}={int(inverted)}\n")
