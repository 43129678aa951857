#!/usr/bin/env python3
import argparse
import os
import re
from pathlib import Path

from results import finish, report, stop

ROOT = Path(__file__).resolve().parent.parent
LEF_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [LEF_FOLDER / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [ROOT / "views" / "droop_thermal_sensor.lef"]
SENSOR = "droop_thermal_sensor"
KEEP_OUT_UM = 3.0
CLOCK_STEPS = 20
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "FILL", "TIEHI", "TIELO")
UNREAD = "spare_pool   inputs not read"

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--pool", required=True)
parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, cell centre to cluster centre")
parser.add_argument("--pitch", type=float, default=32.0, help="um between the clusters of a column")
parser.add_argument("--table", help="TSV of the clusters as placed")
parser.add_argument("--used", help="TSV of the spares taken into the logic: instance, master, function, PIN=NET list")
parser.add_argument("--kinds-only", action="store_true",
                    help="with --used, compare the used spares' masters only, on a layout from before the change")
arguments = parser.parse_args()
if arguments.kinds_only and not arguments.used:
    parser.error("--kinds-only needs --used")
after_change = bool(arguments.used) and not arguments.kinds_only


def listed(problems):
    return f"; {', '.join(problems[:4])}" if problems else ""


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        stop(f"cannot read {path}: {error}", UNREAD)


# POOL TABLE
planned = {}
planned_clock = {}
clusters = {}
for number, line in enumerate(read(arguments.pool).splitlines(), start=1):
    if not line.strip() or line.startswith("#"):
        continue
    found = re.fullmatch(r"(c\d+) (spare_\1_\w+) (\S+) (\d+\.\d+) (\d+\.\d+) (N|S|FN|FS) (clk|hclk|-)", " ".join(line.split()))
    if not found or found.group(2) in planned:
        stop(f"{arguments.pool} line {number} not read: {line!r}", UNREAD)
    cluster, instance, master, x, y, orient, clock = found.groups()
    planned[instance] = (cluster, master, float(x), float(y), orient)
    planned_clock[instance] = clock
    clusters.setdefault(cluster, []).append(instance)
if not planned or any(f"spare_{cluster}_tie" not in members for cluster, members in clusters.items()):
    stop(f"{arguments.pool} holds no spare or a cluster without its tie", UNREAD)

# USED SPARES
used = {}
for number, line in enumerate(read(arguments.used).splitlines() if arguments.used else [], start=1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = [field.strip() for field in line.split("\t")]
    connections = [item.split("=") for item in fields[3].split()] if len(fields) == 4 else []
    instance = fields[0].replace("\\", "")
    if not connections or any(len(item) != 2 or not all(item) for item in connections) or instance in used \
            or len({pin for pin, _ in connections}) != len(connections) or not all(fields):
        stop(f"{arguments.used} line {number} not read: {line!r}", UNREAD)
    used[instance] = (fields[1], fields[2], {pin: net.replace("\\", "") for pin, net in connections})
if arguments.used and not used:
    stop(f"{arguments.used} names no spare", UNREAD)

# CELL SIZES AND PINS
sizes = {}
directions = {}
for path in LEFS:
    for macro, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", read(path), re.S | re.M):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        if size:
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
        directions[macro] = dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+) ;", body, re.M))
unknown = sorted({entry[1] for entry in planned.values()} - sizes.keys())
if unknown:
    stop(f"no LEF size for {' '.join(unknown)}", UNREAD)

# LAYOUT
text = read(arguments.layout)
found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not found:
    stop(f"{arguments.layout} has no UNITS line", UNREAD)
units = int(found.group(1))


def section(name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        stop(f"{arguments.layout} has no {name} section", UNREAD)
    statements = [statement for statement in found.group(2).split(";") if statement.strip()]
    if len(statements) != int(found.group(1)):
        stop(f"{name} of {arguments.layout} counts {found.group(1)} and holds {len(statements)}", UNREAD)
    return statements


def size(master):
    return tuple(round(value * units) for value in sizes[master])


components = {}
for statement in section("COMPONENTS"):
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?",
                     statement, re.S)
    if not found:
        stop(f"component not read: {statement.strip()[:80]}", UNREAD)
    name, master, status, x, y, orient = found.groups()
    components[name.replace("\\", "")] = (master, status, int(x or 0), int(y or 0), orient)

pins_on = {}
net_of = {}
pins_of = {}
for statement in section("NETS"):
    found = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
    if not found:
        stop(f"net not read: {statement.strip()[:80]}", UNREAD)
    net = found.group(1).replace("\\", "")
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
        pins_on.setdefault(net, []).append((instance.replace("\\", ""), pin))
        net_of[(instance.replace("\\", ""), pin)] = net
        pins_of.setdefault(instance.replace("\\", ""), {})[pin] = net

ports = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", "\n".join(section("PINS")), re.M))
missing_clocks = sorted({clock for clock in planned_clock.values() if clock != "-"} - ports.keys())
if missing_clocks:
    stop(f"{arguments.layout} has no port {' '.join(missing_clocks)}", UNREAD)

rows = []
for line in re.findall(r"^ROW .*$", text, re.M):
    found = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
    if not found:
        stop(f"row not read: {line}", UNREAD)
    x, y, orient, count, step = found.groups()
    rows.append((int(x), int(y), orient, int(x) + int(count) * int(step)))
if not rows:
    stop(f"{arguments.layout} has no rows", UNREAD)


# CLOCK
# The way up from a spare flop's clock pin to its planned clock port may pass tree buffers only,
# on input A.
def clock_problem(net, port):
    clock_net = ports[port].replace("\\", "")
    for _ in range(CLOCK_STEPS + 1):
        if net is None:
            return "on no net"
        if net == clock_net:
            return ""
        drivers = [(instance, pin) for instance, pin in pins_on.get(net, []) if instance == "PIN"
                   or directions.get(components.get(instance, ("",))[0], {}).get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            return f"{net} has {len(drivers)} drivers"
        instance, pin = drivers[0]
        master = "a port" if instance == "PIN" else components[instance][0]
        if not master.startswith("BUF"):
            return f"{net} is driven by {instance} {pin} ({master})"
        net = net_of.get((instance, "A"))
    return f"more than {CLOCK_STEPS} buffers below {clock_net}"


# SPARES
misplaced, wiring, off_plan, keep_out = [], [], [], []
centres, columns, table = {}, {}, []
sensors = [(x, y, *size(master)) for master, status, x, y, _ in components.values() if master == SENSOR and status]
if not sensors:
    keep_out.append(f"no placed {SENSOR}")
margin = round(KEEP_OUT_UM * units)
checked = 0
for cluster, members in clusters.items():
    tie_net = f"spare_{cluster}_low"
    expected = set()
    cells = []
    for instance in members:
        _, master, x, y, orient = planned[instance]
        have = components.get(instance)
        if not have:
            misplaced.append(f"{instance} missing")
        elif have[0] != master:
            misplaced.append(f"{instance} is {have[0]}, not {master}")
        elif have[1:] != ("FIXED", round(x * units), round(y * units), orient):
            misplaced.append(f"{instance} {have[1] or 'UNPLACED'} ( {have[2]} {have[3]} ) {have[4]}, planned FIXED "
                             f"( {round(x * units)} {round(y * units)} ) {orient}")
        if have and have[1] and have[0] in sizes:
            cells.append((have[2], have[3], have[4], *size(have[0])))

        # A used spare's pins are judged against its table, even those that stay on the tie.
        if after_change and instance in used:
            expected.update((instance, pin) for pin in directions[master])
            continue
        for pin, direction in directions[master].items():
            tied = direction == "INPUT" and pin != "CLK" or direction == "OUTPUT" and instance.endswith("_tie")
            if tied:
                expected.add((instance, pin))
            if not have or direction not in ("INPUT", "OUTPUT"):
                continue
            checked += 1
            net = net_of.get((instance, pin))
            if tied and net != tie_net:
                wiring.append(f"{instance} {pin} on {net or 'no net'}, not {tie_net}")
            elif direction == "OUTPUT" and not tied and net and len(pins_on[net]) > 1:
                wiring.append(f"{instance} {pin} drives {net} with {len(pins_on[net]) - 1} other pins")
            elif direction == "OUTPUT" and not tied and net and after_change:
                wiring.append(f"{instance} {pin} on {net}, not open")
            elif pin == "CLK" and planned_clock[instance] == "-":
                wiring.append(f"{instance} CLK has no clock in {arguments.pool}")
            elif pin == "CLK" and clock_problem(net, planned_clock[instance]):
                wiring.append(f"{instance} CLK {clock_problem(net, planned_clock[instance])}")
    wiring += [f"{tie_net} holds {instance} {pin}" for instance, pin in sorted(set(pins_on.get(tie_net, [])) - expected)]

    # Place of the cluster as laid out
    if not cells:
        off_plan.append(f"{cluster} missing")
        table.append((cluster, "-", "-", 0, "-"))
        continue
    left = min(cell[0] for cell in cells)
    right = max(cell[0] + cell[3] for cell in cells)
    bottom, orient, height = cells[0][1], cells[0][2], cells[0][4]
    centres[cluster] = ((left + right) / 2, bottom + height / 2)
    clocks = [net_of.get((instance, "CLK"), "-") for instance in members if "CLK" in directions[planned[instance][1]]]
    table.append((cluster, f"{centres[cluster][0] / units:.3f}", f"{centres[cluster][1] / units:.3f}", len(cells),
                  " ".join(clocks) or "-"))
    abutting = len(cells) == len(members) and all(
        (b[1], b[2]) == (bottom, orient) and b[0] == a[0] + a[3] for a, b in zip(cells, cells[1:]))
    row = next((row for row in rows if row[1:3] == (bottom, orient) and row[0] <= left and right <= row[3]), None)
    if not abutting or not row:
        off_plan.append(f"{cluster} not one abutting row of its {len(members)} cells in table order")
        continue
    if min(left - row[0], row[3] - right) < margin:
        keep_out.append(f"{cluster} {min(left - row[0], row[3] - right) / units:.3f} um from a row end")
    for x, y, width, tall in sensors:
        if left < x + width + margin and right > x - margin and bottom < y + tall + margin and bottom + height > y - margin:
            keep_out.append(f"{cluster} within {KEEP_OUT_UM:g} um of the sensor")
    columns.setdefault((centres[cluster][0], row[0], row[3], height), []).append((centres[cluster][1], cluster))

# USED SPARES AGAINST THEIR TABLE
# The table can also hold cells of the logic that the change rewires, such as the scan link after a
# stitched spare flop. Their rows list only the pins that move, so only those are compared.
off_table = []
for instance, (master, _, listed_pins) in used.items():
    have = components.get(instance)
    spare = instance in planned
    if not spare and re.match(r"spare_c\d+_", instance):
        off_table.append(f"{instance} is no spare of {arguments.pool}")
        continue
    if instance.endswith("_tie"):
        off_table.append(f"{instance} is its cluster's tie, not a spare")
        continue
    if not have:
        off_table.append(f"{instance} missing")
        continue
    if have[0] != master:
        off_table.append(f"{instance} is {have[0]}, not {master} as in {arguments.used}")
        continue
    if master not in directions:
        off_table.append(f"{instance} is {master}, which has no LEF pins")
        continue
    if arguments.kinds_only:
        continue
    signal_pins = {pin for pin, direction in directions[master].items() if direction in ("INPUT", "OUTPUT")}
    layout_pins = pins_of.get(instance, {})
    compared = signal_pins | listed_pins.keys() | layout_pins.keys() if spare else listed_pins.keys()
    for pin in sorted(compared):
        net, listed_net = layout_pins.get(pin), listed_pins.get(pin)
        if pin not in signal_pins:
            off_table.append(f"{instance} {pin} is no signal pin of {master}")
        elif not listed_net:
            off_table.append(f"{instance} {pin} on {net or 'no net'}, not listed in {arguments.used}")
        elif net != listed_net:
            off_table.append(f"{instance} {pin} on {net or 'no net'}, not {listed_net}")
    problem = spare and "CLK" in signal_pins and planned_clock[instance] != "-" and clock_problem(layout_pins.get("CLK"),
                                                                                       planned_clock[instance])
    if problem:
        off_table.append(f"{instance} CLK {problem}")

# COLUMNS
pitch = arguments.pitch * units
for (x, start, end, height), stack in sorted(columns.items()):
    stack.sort()
    region = [row[1] for row in rows if (row[0], row[3]) == (start, end)]
    ends = (stack[0][0] - min(region), max(region) + height - stack[-1][0])
    if max(ends) > pitch / 2:
        off_plan.append(f"column at x {x / units:.3f} um ends {ends[0] / units:.1f} and {ends[1] / units:.1f} um from its rows' edges")
    off_plan += [f"{first} and {second} {(high - low) / units:.1f} um apart"
                 for (low, first), (high, second) in zip(stack, stack[1:]) if high - low > pitch]

# REACH
worst = (-1.0, "no cell of the logic", "", "")
logic = []
for name, (master, status, x, y, _) in components.items():
    if name in planned or name.startswith("PHY_EDGE") or master.startswith(NOT_LOGIC) \
            or not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
        continue
    if master not in sizes or not status:
        stop(f"{name} ({master}) has no size or no place", UNREAD)
    width, height = size(master)
    logic.append((x + width / 2, y + height / 2, name))
    distance, nearest = min(((abs(x + width / 2 - cx) + abs(y + height / 2 - cy), cluster)
                             for cluster, (cx, cy) in centres.items()), default=(float("inf"), "no cluster"))
    worst = max(worst, (distance / units, name, master, nearest))

# FREE POOL
# Reach of each kind to the nearest spare of that kind that the table leaves free, cell centre to
# cell centre. It is printed only, since the pass bar is the clusters' reach.
kinds = {}
for instance, (cluster, master, *_) in planned.items():
    if not instance.endswith("_tie"):
        kinds.setdefault(master, [[], []])[instance in used].append(instance)
free_reach = []
for master, (free, taken) in kinds.items():
    spots = [(components[instance][2] + size(master)[0] / 2, components[instance][3] + size(master)[1] / 2)
             for instance in free if components.get(instance, (None,))[0] == master and components[instance][1]]
    farthest = (float("inf"), "no free spare")
    if spots:
        farthest = max(((min(abs(x - spot_x) + abs(y - spot_y) for spot_x, spot_y in spots), name)
                        for x, y, name in logic), default=(0, "-"))
    free_reach.append((master, len(taken), len(free), f"{farthest[0] / units:.2f}", farthest[1]))

# REPORT
if used:
    taken_here = {cluster: " ".join(instance.split("_", 2)[2] for instance in planned if planned[instance][0] == cluster
                                 and instance in used) or "-" for cluster in clusters}
    table = [(*row, taken_here[row[0]]) for row in table]
lines = ["cluster\tx_um\ty_um\tcells\tclock_net" + ("\tused" if used else "")] + \
    ["\t".join(str(value) for value in row) for row in table]
print("\n".join(lines))
if used:
    print("\nused spare\tmaster\tfunction")
    print("\n".join(f"{instance}\t{master}\t{function}" for instance, (master, function, _) in used.items()
                    if instance in planned))
    rewired = [f"{instance}\t{master}\t{function}" for instance, (master, function, _) in used.items()
               if instance not in planned]
    if rewired:
        print("\nrewired cell\tmaster\tfunction")
        print("\n".join(rewired))
    print("\nkind\tused\tfree\tfree_reach_um\tfarthest_cell")
    print("\n".join("\t".join(str(value) for value in row) for row in free_reach))
    print()
if arguments.table:
    try:
        Path(arguments.table).write_text("\n".join(lines) + "\n")
    except OSError as error:
        stop(f"cannot write {arguments.table}: {error}", "spare_pool   table not written")
reach = f"worst {worst[1]} ({worst[2]}) at {worst[0]:.2f} um from {worst[3]}, limit {arguments.reach:g} um"
print(f"reach   {reach}")

report(not misplaced, f"{len(planned) - len(misplaced)} of {len(planned)} spares at their planned places, FIXED and "
       f"of their masters{listed(misplaced)}", f"spare_places   {len(misplaced)} spares missing, moved or resized")
report(not wiring, f"{checked} {'free ' if after_change else ''}spare pins on their cluster's tie, open, or clocked "
       f"from their planned port through buffers{listed(wiring)}", f"spare_wiring   {len(wiring)} wrong connections")
problems = f"; {', '.join(off_table)}" if off_table else ""
if arguments.kinds_only:
    report(not off_table, f"{len(used) - len(off_table)} of {len(used)} cells of {arguments.used} in the layout and of "
           f"the table's masters, connections not compared{problems}",
           f"spare_used   {len(off_table)} used spares missing or of other masters")
elif used:
    spares_used = sum(bool(re.match(r"spare_c\d+_", instance)) for instance in used)
    report(not off_table, f"{spares_used} used spares and {len(used) - spares_used} rewired cells connected as "
           f"{arguments.used} lists{problems}",
           f"spare_used   {len(off_table)} connections or masters off the table")
report(not off_plan, f"{len(centres)} of {len(clusters)} clusters in their rows, {len(columns)} columns within "
       f"{arguments.pitch:g} um{listed(off_plan)}", f"spare_clusters   {len(off_plan)} clusters or columns off the plan")
report(not keep_out, f"clusters {KEEP_OUT_UM:g} um clear of the row ends and the sensor{listed(keep_out)}",
       f"spare_keep_out   {len(keep_out)} clusters too close")
report(0 <= worst[0] <= arguments.reach, f"reach {reach}", f"spare_reach   {worst[0]:.2f} um against {arguments.reach:g} um")
finish()
