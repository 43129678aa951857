#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from results import finish, report, stop

ROOT = Path(__file__).resolve().parent.parent
MACRO = "nmb"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDD_SNS": "POWER"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 9)]
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
EDGES = {"west", "east", "north", "south"}

def read(path, what):
    path = Path(path)
    if not path.is_file():
        stop(f"{what} {path} not found", f"check_abstract   no {what}")
    return path.read_text(errors="replace")


def listed(names, limit=6):
    names = sorted(names)
    return " ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


parser = argparse.ArgumentParser()
parser.add_argument("lef", help="the LEF abstract")
parser.add_argument("layout", help="the final DEF that the abstract was written from")
parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst")
arguments = parser.parse_args()


# INTERFACE
# The port table of the interface document, expanded to bits: {name: (direction, edge)}.
def interface_ports(text):
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.S | re.M)
    if not section:
        stop("the interface document has no Ports section", "check_abstract   no port table")
    rows, field = [], None
    for line in section.group(1).splitlines():
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("- ", 1)[1].strip()])
        elif re.match(r"\s*- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif re.match(r"\s*-$", line) and rows:
            rows[-1].append("")
        elif line.strip() and rows:
            rows[-1][-1] += " " + line.strip()
    if not rows or rows[0][:4] != ["port", "dir", "width", "edge"]:
        stop(f"the port table's header is {rows[0] if rows else 'missing'}", "check_abstract   port table not read")
    ports = {}
    for row in rows[1:]:
        if len(row) < 4 or row[1] not in DIRECTIONS or row[3] not in EDGES:
            stop(f"port table row not read: {row}", "check_abstract   port table not read")
        names = re.findall(r"``(\w+)(?:\[(\d+):(\d+)\])?``", row[0])
        if not names:
            stop(f"port table row names no port: {row}", "check_abstract   port table not read")
        for name, high, low in names:
            if high:
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            elif len(names) == 1 and row[2] and int(row[2]) > 1:
                bits = [f"{name}[{bit}]" for bit in range(int(row[2]))]
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = (DIRECTIONS[row[1]], row[3])
    return ports


# ABSTRACT
def abstract(text):
    macro = re.search(rf"^MACRO {MACRO}\n(.*?)^END {MACRO}\n", text, re.S | re.M)
    if not macro:
        stop(f"the abstract has no macro {MACRO}", "check_abstract   no macro")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        stop("the abstract has no SIZE", "check_abstract   no size")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, text = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", text)
        use = re.search(r"USE (\w+) ;", text)
        pins[name] = {"direction": direction and direction.group(1), "use": use and use.group(1),
                      "shapes": shapes(text)}
    blocked = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins, \
        shapes(blocked.group(1)) if blocked else set()


def shapes(text):
    found, layer = set(), None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.add((layer, *(round(float(value) * 1000) for value in words[1:5])))
    return found


# LAYOUT
# Pins of the DEF with their shapes placed, and whether any signal wire lies above the routing layers.
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def layout_pins(text):
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not die or not section or not nets:
        stop("the DEF lacks a DIEAREA at the origin, PINS or NETS", "check_abstract   DEF not read")
    pins = {}
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry, re.S)
        if not head:
            if entry.strip():
                stop(f"DEF pin not read: {entry.strip()[:80]}", "check_abstract   DEF not read")
            continue
        name, rest = head.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place or place.group(3) not in ORIENTATIONS:
            stop(f"DEF pin {name} is not placed or has an unknown orientation", "check_abstract   DEF not read")
        x, y, turn = int(place.group(1)), int(place.group(2)), ORIENTATIONS[place.group(3)]
        placed = set()
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
            lx, ly, ux, uy = map(int, corners)
            (ax, ay), (bx, by) = turn(lx, ly), turn(ux, uy)
            placed.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        pins[name] = {"direction": direction and direction.group(1), "shapes": placed}
    high_wires = len(re.findall(r"(?:ROUTED|NEW) (?:M8|M9) ", nets.group(1)))
    return (int(die.group(1)), int(die.group(2))), pins, high_wires


ports = interface_ports(read(arguments.interface, "interface document"))
size, pins, blocked = abstract(read(arguments.lef, "abstract"))
die, placed, high_wires = layout_pins(read(arguments.layout, "DEF"))
width, height = size

# OUTLINE
report(size == die, f"abstract is {width / 1000:g} x {height / 1000:g} um, the DEF's die {die[0] / 1000:g} x {die[1] / 1000:g} um",
       f"check_abstract_size   {width / 1000:g} x {height / 1000:g} um")

# SIGNAL PINS
signals = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
missing, extra = set(ports) - set(signals), set(signals) - set(ports)
report(not missing and not extra,
       f"{len(signals)} signal pins, the interface's {len(ports)} ports"
       + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the interface {listed(extra)}" if extra else ""),
       f"check_abstract_pins   {len(signals)} signal pins against {len(ports)} ports")

wrong_direction = {name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name][0]}
report(not wrong_direction, "every signal pin has the interface's direction"
       + (f"; not {listed(wrong_direction)}" if wrong_direction else ""),
       f"check_abstract_directions   {len(wrong_direction)} differ")


def edges_touched(shape):
    _, lx, ly, ux, uy = shape
    return {edge for edge, touches in
            (("west", lx == 0), ("east", ux == width), ("south", ly == 0), ("north", uy == height)) if touches}


by_edge, off_edge = {edge: 0 for edge in sorted(EDGES)}, set()
for name in set(ports) & set(signals):
    touched = set().union(*(edges_touched(shape) for shape in signals[name]["shapes"])) if signals[name]["shapes"] else set()
    if touched == {ports[name][1]}:
        by_edge[ports[name][1]] += 1
    else:
        off_edge.add(f"{name}({'/'.join(sorted(touched)) or 'inside'}, not {ports[name][1]})")
report(not off_edge, "every signal pin lies on the interface's edge ("
       + ", ".join(f"{count} {edge}" for edge, count in by_edge.items()) + ")"
       + (f"; not {listed(off_edge)}" if off_edge else ""),
       "check_abstract_edges   " + " ".join(f"{edge}={count}" for edge, count in by_edge.items()))

# PINS AGAINST THE LAYOUT
unlike = {name for name, pin in pins.items() if name not in placed or pin["shapes"] != placed[name]["shapes"]}
unlike |= set(placed) - set(pins)
report(not unlike, f"every pin of the abstract has the DEF's layer and shapes ({len(placed)} DEF pins)"
       + (f"; not {listed(unlike)}" if unlike else ""),
       f"check_abstract_layout   {len(unlike)} pins differ from the DEF")

# SUPPLY PINS
for net, use in SUPPLIES.items():
    pin = pins.get(net)
    layers = {shape[0] for shape in pin["shapes"]} if pin else set()
    report(pin is not None and pin["use"] == use and layers == {SUPPLY_LAYER},
           f"{net} pin, USE {use}, straps on {'/'.join(sorted(layers)) or 'no layer'}: {len(pin['shapes']) if pin else 0}",
           f"check_abstract_supply   {net} {len(pin['shapes']) if pin else 0} straps")

# OBSTRUCTIONS
whole = {layer for layer, lx, ly, ux, uy in blocked if (lx, ly, ux, uy) == (0, 0, width, height)}
open_layers = [layer for layer in BLOCKED_LAYERS if layer not in whole]
report(not open_layers, f"obstructions cover the whole block on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}"
       + (f"; not on {' '.join(open_layers)}" if open_layers else ""),
       f"check_abstract_obstructions   {len(BLOCKED_LAYERS) - len(open_layers)} of {len(BLOCKED_LAYERS)} layers")

# The parent reaches the straps on M9, so nothing of the block may stand there but the supply pins.
supply_obstructions = {shape for shape in blocked if shape[0] == SUPPLY_LAYER}
report(not supply_obstructions and high_wires == 0,
       f"no obstruction on {SUPPLY_LAYER}, and no signal wire of the DEF on M8 or M9 ({high_wires} found)",
       f"check_abstract_top   {len(supply_obstructions)} {SUPPLY_LAYER} obstructions, {high_wires} signal wires on M8/M9")

finish()
