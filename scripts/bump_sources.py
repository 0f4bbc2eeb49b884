#!/usr/bin/env python3
"""Feed points for the top's static IR drop, one per modelled supply bump on the M9 straps."""
import argparse

# Bump columns stand on every fourth pair of the top grid's M9 straps (1.6 um wide, pitch 5.4 um), 21.6 um apart.
# The grid lays VSS first, centred 4.0 um inside the core edge (1.08 um), and VDD 2.6 um east of it.
STRAP_PITCH = 21.6
STRAP_WIDTH = 1.6
VSS_CENTRE = 1.08 + 4.0
VDD_CENTRE = VSS_CENTRE + STRAP_WIDTH + 1.0

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, default=765.0)
parser.add_argument("--height", type=float, default=306.0)
parser.add_argument("--columns-apart", type=int, default=3, help="strap pitches between bump columns")
parser.add_argument("--row-pitch", type=float, default=60.0)
args = parser.parse_args()

# BUMP ARRAY
# Bumps stand in columns three strap pitches (64.8 um) apart and rows 60 um apart. VDD and VSS
# alternate along each column and between neighbouring columns, as a checkerboard.
points = {"VDD": [], "VSS": []}
column = 0
strap = 0
while VDD_CENTRE + strap * STRAP_PITCH + STRAP_WIDTH < args.width:
    row = 0
    y = args.row_pitch / 2
    while y < args.height:
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = (VDD_CENTRE if net == "VDD" else VSS_CENTRE) + strap * STRAP_PITCH
        points[net].append((round(x, 3), round(y, 3)))
        row += 1
        y += args.row_pitch
    column += 1
    strap += args.columns_apart

print("# Written by scripts/bump_sources.py; do not edit by hand.")
print("[power]")
for net, places in points.items():
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in places)
    print(f"sources.{net} = [{entries}]")
