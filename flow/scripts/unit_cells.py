#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--counts", required=True, help="folder with one UNIT.count file per unit")
parser.add_argument("--units", required=True, help="UNIT or UNIT:PARAMETERS words")
parser.add_argument("--netlist", required=True, help="flat synthesized netlist of the block")
parser.add_argument("--liberty", required=True, help="cell library, for the register cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


# REGISTER CELLS
register_cells = set()
cell = None
for line in open(args.liberty):
    found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
    if found:
        cell = found.group(1)
    elif cell and re.match(r"\s*ff\s*\(", line):
        register_cells.add(cell)
if not register_cells:
    fail(f"no register cell in {args.liberty}")

# FLAT NETLIST
instance = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s+\($")
cells = 0
registers = 0
unit_registers = {}
for line in open(args.netlist):
    found = instance.match(line)
    if not found:
        continue
    master, name = found.groups()
    cells += 1
    if master in register_cells:
        registers += 1
        top = name.split(".")[0]
        unit_registers[top] = unit_registers.get(top, 0) + 1
if cells == 0:
    fail(f"no cell read from {args.netlist}")

# UNITS ALONE
rows = []
for word in args.units.split():
    unit, _, parameters = word.partition(":")
    path = Path(args.counts) / f"{unit}.count"
    if not path.exists():
        fail(f"{path} is missing")
    fields = path.read_text().split()
    if len(fields) != 3 or fields[0] != unit or not fields[1].isdigit() or not fields[2].isdigit():
        fail(f"{path} does not read as 'unit cells registers'")
    instance_name = "u_" + unit.removeprefix("ifr_")
    rows.append((unit, parameters.replace(",", " "), int(fields[1]), int(fields[2]),
                 unit_registers.get(instance_name, 0)))

rows.sort(key=lambda row: -row[2])
lines = [f"{'unit':<20} {'parameters':<30} {'cells':>7} {'registers':>9} {'flat registers':>14}"]
for unit, parameters, unit_cells, unit_regs, flat_regs in rows:
    lines.append(f"{unit:<20} {parameters or '-':<30} {unit_cells:>7} {unit_regs:>9} {flat_regs:>14}")
lines.append(f"{'sum of units':<20} {'':<30} {sum(r[2] for r in rows):>7} {sum(r[3] for r in rows):>9} "
             f"{sum(r[4] for r in rows):>14}")
lines.append(f"{'flat netlist':<20} {'':<30} {cells:>7} {registers:>9} {registers:>14}")
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
