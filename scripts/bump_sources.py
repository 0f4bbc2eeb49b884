#!/usr/bin/env python3
"""Feed points for the top's static IR drop, a square pad per modelled supply bump over the M9 straps."""
import argparse

# M9 STRAPS
# The grid lays M9 pairs 5.4 um apart, VSS first, centred 4.0 um inside the core edge (1.08 um), and
# VDD 2.6 um east of it. Bump columns stand on every fourth pair (a strap pitch of 21.6 um).
PAIR_PITCH = 5.4
STRAP_WIDTH = 1.6
VSS_CENTRE = 1.08 + 4.0
VDD_CENTRE = VSS_CENTRE + STRAP_WIDTH + 1.0
STRAP_PITCH = 4 * PAIR_PITCH
FIRST = {"VDD": VDD_CENTRE, "VSS": VSS_CENTRE}

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, default=765.0)
parser.add_argument("--height", type=float, default=306.0)
parser.add_argument("--columns-apart", type=int, default=3, help="strap pitches between bump columns")
parser.add_argument("--row-pitch", type=float, default=60.0)
parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
parser.add_argument("--rows", type=int, default=5, help="feed points along each strap under a pad")
args = parser.parse_args()

# BUMP ARRAY
# Bumps stand in columns three strap pitches (64.8 um) apart and rows 60 um apart. VDD and VSS
# alternate along each column and between neighbouring columns, as a checkerboard.
bumps = {"VDD": [], "VSS": []}
column = 0
strap = 0
while VDD_CENTRE + strap * STRAP_PITCH + STRAP_WIDTH < args.width:
    row = 0
    y = args.row_pitch / 2
    while y < args.height:
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        bumps[net].append((FIRST[net] + strap * STRAP_PITCH, y))
        row += 1
        y += args.row_pitch
    column += 1
    strap += args.columns_apart

# PAD FEED
# M9 is thin (0.4 ohm a square), so one point a bump overstates the drop. Every strap of the bump's net
# that lies whole under the pad is fed from edge to edge, at points closer than the 6 um M8 pitch, and
# each 1.6 um point stays inside the pad.
reach = args.pad / 2 - STRAP_WIDTH / 2
steps = [-reach + 2 * reach * k / (args.rows - 1) for k in range(args.rows)] if args.rows > 1 else [0.0]
points = {"VDD": [], "VSS": []}
for net, places in bumps.items():
    for x_bump, y_bump in places:
        pad = []
        for offset in range(-3, 4):
            x = x_bump + offset * PAIR_PITCH
            if abs(x - x_bump) > reach or x < FIRST[net] or x + STRAP_WIDTH / 2 > args.width:
                continue
            pad += [(round(x, 3), round(y_bump + step, 3)) for step in steps]
        points[net].append(pad)

print("# Written by scripts/bump_sources.py; do not edit by hand.")
print("[power]")
for net, pads in points.items():
    print(f"sources.{net} = [")
    for pad in pads:
        print("    " + ", ".join(f'["M9", {x}, {y}]' for x, y in pad) + ",")
    print("]")
