#!/usr/bin/env python3
"""Run-time copy of a register-file LEF with its M4 supply shapes kept clear of the signal pins."""
import argparse
import re

# The kit's fakeregfile views start each M4 supply strap 24 nm inside the pin edge, where every
# signal pin's via or wire end lands, so the router cannot reach a pin without a spacing fault.
# The straps are cut back to the edge of the macro's M4 obstruction (0.1 um in from each side).
# The macros have no layout of their own, so the view is the only physical description.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clearance", type=float, default=0.1)
args = parser.parse_args()

text = open(args.source).read()
width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
pattern = re.compile(r"(PIN (VDD|VSS)\b.*?END \2)", re.S)


def trim(match):
    block = match.group(1)

    def rect(found):
        x1, y1, x2, y2 = (float(value) for value in found.groups())
        x1 = max(x1, args.clearance)
        x2 = min(x2, width - args.clearance)
        return f"RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"

    return re.sub(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", rect, block)


result, count = pattern.subn(trim, text)
if count != 2:
    raise SystemExit(f"{args.source}: expected VDD and VSS pins, found {count}")
open(args.target, "w").write("# Written by scripts/sram_lef.py from the kit's view.\n" + result)
