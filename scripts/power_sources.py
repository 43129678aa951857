#!/usr/bin/env python3
"""Print the sign-off feed points: the M9 strap point nearest each assumed bump of a supply."""
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: power_sources.py FINAL.def")
text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# M9 straps of each net from its block pin, which lies on every strap
pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
straps = {}
for entry in re.findall(r"^\s*- (\w+) \+ NET \w+.*?;", pins, re.S | re.M):
    pass
for block in re.split(r"\n\s*- ", pins):
    head = re.match(r"(\S+) \+ NET (\S+)", block)
    if not head or "USE POWER" not in block and "USE GROUND" not in block:
        continue
    origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
    if not origin:
        sys.exit(f"power_sources: pin {head.group(1)} has no location")
    ox, oy = (int(v) for v in origin.groups())
    for x1, y1, x2, y2 in re.findall(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        center = (ox + (int(x1) + int(x2)) / 2) / units
        low, high = (oy + int(y1)) / units, (oy + int(y2)) / units
        straps.setdefault(head.group(2), []).append((center, low, high))

# Bumps at a 50 um pitch for each net, VDD and VSS interleaved 25 um apart, the array centred on
# the die with as many as fit 10 um inside its edges; VDD_SNS has one bump on its pin
columns = int((die[2] - 20.0 + 25.0) // 50.0)
rows = int((die[3] - 20.0) // 50.0) + 1
x_first = (die[2] - (2 * columns - 1) * 25.0) / 2.0
y_first = (die[3] - (rows - 1) * 50.0) / 2.0
bumps = {"VDD": (x_first, y_first), "VSS": (x_first + 25.0, y_first)}
for net, (x0, y0) in bumps.items():
    if net not in straps:
        sys.exit(f"power_sources: no M9 straps of {net}")
    points = []
    for row in range(rows):
        y = y0 + 50.0 * row
        for column in range(columns):
            x = x0 + 50.0 * column
            center, low, high = min(straps[net], key=lambda strap: abs(strap[0] - x))
            points.append(f'["M9", {center:.3f}, {min(max(y, low + 1.0), high - 1.0):.3f}]')
    print(f"sources.{net} = [{', '.join(points)}]")
center, low, high = straps["VDD_SNS"][0]
print(f'sources.VDD_SNS = [["M9", {center:.3f}, {(low + high) / 2:.3f}]]')
