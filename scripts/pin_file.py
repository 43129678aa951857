#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL pin_file: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    fail(f"{args.def_file} has no UNITS or PINS section")
scale = int(units.group(1))

# PINS
commands = []
signal_pins = 0
for entry in section.group(2).split(";\n"):
    if not entry.strip():
        continue
    name = re.match(r"\s*- (\S+)", entry)
    if not name:
        fail(f"unparsed pin entry: {entry.strip()[:80]}")
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    signal_pins += 1
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        fail(f"pin {name.group(1)} is not one shape placed north")
    layer, x0, y0, x1, y1 = shapes[0]
    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
    origin_x, origin_y = int(place.group(1)), int(place.group(2))
    centre_x = origin_x + (x0 + x1) / 2
    centre_y = origin_y + (y0 + y1) / 2
    commands.append(
        f"place_pin -pin_name {{{name.group(1)}}} -layer {layer} "
        f"-location {{{centre_x / scale:.3f} {centre_y / scale:.3f}}} "
        f"-pin_size {{{(x1 - x0) / scale:.3f} {(y1 - y0) / scale:.3f}}}"
    )

if not commands:
    fail(f"{args.def_file} has no signal pins")
with open(args.out_file, "w") as out:
    out.write(f"# Written by scripts/pin_file.py from {args.def_file}\n")
    out.write("\n".join(commands) + "\n")
print(f"PASS pin_file: {len(commands)} signal pins from {args.def_file}")
