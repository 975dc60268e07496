import argparse
import re
import sys

# One spare cluster of a final DEF moved into a zone, for the count per tile to refuse. Spares placed in the flow
# are fixed, those of an ECO placed.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--zone", required=True, metavar="NAME=X0,Y0,X1,Y1")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

match = re.fullmatch(r"([^=]+)=([-0-9.]+),([-0-9.]+),([-0-9.]+),([-0-9.]+)", arguments.zone)
if not match:
    sys.exit(f"move_cluster: cannot read zone {arguments.zone}")
x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])

text = open(arguments.def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
target = (round((x0 + x1) / 2 * units), round((y0 + y1) / 2 * units))
clusters = sorted(set(re.findall(r"^\s+- (spare_\d+_\d+)_", text, re.M)))
if not clusters:
    sys.exit("move_cluster: no spare cluster in the DEF")
pattern = re.compile(rf"^(\s+- {clusters[0]}_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
text, moved = pattern.subn(lambda found: f"{found.group(1)}{target[0]} {target[1]}{found.group(4)}", text)
if moved == 0:
    sys.exit(f"move_cluster: no placed member of {clusters[0]}")
open(arguments.out, "w").write(text)
print(f"move_cluster: {moved} cells of {clusters[0]} moved to ({target[0] / units}, {target[1] / units}) um")
