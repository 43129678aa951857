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

# Bumps at a 50 um pitch: VDD from (25, 25), VSS from (50, 25); VDD_SNS has one bump on its pin
bumps = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}
for net, (x0, y0) in bumps.items():
    if net not in straps:
        sys.exit(f"power_sources: no M9 straps of {net}")
    points = []
    y = y0
    while y < die[3]:
        x = x0
        while x < die[2]:
            center, low, high = min(straps[net], key=lambda strap: abs(strap[0] - x))
            points.append(f'["M9", {center:.3f}, {min(max(y, low + 1.0), high - 1.0):.3f}]')
            x += 50.0
        y += 50.0
    print(f"sources.{net} = [{', '.join(points)}]")
center, low, high = straps["VDD_SNS"][0]
print(f'sources.VDD_SNS = [["M9", {center:.3f}, {(low + high) / 2:.3f}]]')
