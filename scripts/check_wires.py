#!/usr/bin/env python3
"""Hold the routed DEF's signal wiring to the routing layers and to the sensor's keep-out."""
import re
import sys

TOP_SIGNAL_LEVEL = 7          # M7
SENSOR_LEVELS = range(1, 5)   # M1 to M4
PIN_DEPTH = 0.2               # um; wires may reach the sensor's edge pins this far inside

if len(sys.argv) != 2:
    sys.exit("usage: check_wires.py ROUTED.def")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"FAIL  cannot read {sys.argv[1]}: {error}")

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
sensor = re.search(r"^\s*- (\S+) droop_thermal_sensor \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not units or not sensor or not nets:
    sys.exit("FAIL  the DEF has no units, no placed sensor or no NETS section")
dbu = int(units.group(1))

# Sensor outline: 12 x 8 um, turned for E, W and their flips
width, height = 12.0 * dbu, 8.0 * dbu
if sensor.group(4) in ("E", "W", "FE", "FW"):
    width, height = height, width
x0, y0 = int(sensor.group(2)), int(sensor.group(3))
inside = (x0 + PIN_DEPTH * dbu, y0 + PIN_DEPTH * dbu, x0 + width - PIN_DEPTH * dbu, y0 + height - PIN_DEPTH * dbu)

level = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
high, over, segments, routed = set(), set(), 0, 0

for entry in re.split(r"\n\s*- ", nets.group(1)):
    name = entry.split(None, 1)[0] if entry.strip() else ""
    if "ROUTED" not in entry:
        continue
    routed += 1
    for path in re.split(r"\b(?:ROUTED|NEW)\s+", entry)[1:]:
        words = path.split()
        layer = words[0]
        points, last = [], None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            px = last[0] if x == "*" else int(x)
            py = last[1] if y == "*" else int(y)
            last = (px, py)
            points.append(last)
        if not points:
            continue
        segments += 1
        if level(layer) > TOP_SIGNAL_LEVEL:
            high.add(f"{name} {layer}")
        if level(layer) in SENSOR_LEVELS:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            if max(xs) > inside[0] and min(xs) < inside[2] and max(ys) > inside[1] and min(ys) < inside[3]:
                over.add(f"{name} {layer}")

if routed == 0:
    sys.exit("FAIL  no routed signal net in the DEF")
failures = 0
for ok, what, items in [
    (not high, f"no signal wiring above M{TOP_SIGNAL_LEVEL}", high),
    (not over, "no signal wiring on M1 to M4 over the sensor", over),
]:
    print(f"{'PASS' if ok else 'FAIL'}  {what} ({routed} routed nets, {segments} paths) {' '.join(sorted(items)[:4])}")
    failures += not ok
print(f"sensor_wires   {len(over)} signal nets on M1 to M4 over the sensor")
sys.exit(1 if failures else 0)
