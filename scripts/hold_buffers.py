#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CAUSES = ["scan SI", "SRAM pin", "functional", "mixed", "other"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


# DEF READER
# Only COMPONENTS and NETS are read. Routing after the first + of a net is skipped, and a statement
# that is cut short, or a section whose count differs from its header, fails the run.
class Layout:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.net_pins = defaultdict(list)
        self.net_of = {}
        self.read()

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        declared = {}
        counted = Counter()
        section = None
        words = []
        depth = 0
        routing = False
        ended = False
        with stream:
            for number, line in enumerate(stream, 1):
                if section is None:
                    head = line.split()
                    if len(head) == 3 and head[0] in ("COMPONENTS", "NETS") and head[1].isdigit() and head[2] == ";":
                        if head[0] in declared:
                            fail(f"{self.path}:{number}: second {head[0]} section")
                        section = head[0]
                        declared[section] = int(head[1])
                    elif head[:2] == ["END", "DESIGN"]:
                        ended = True
                    continue

                if routing:
                    if line.rstrip().endswith(";"):
                        self.add_net(words, number)
                        counted[section] += 1
                        words, depth, routing = [], 0, False
                    continue

                line_words = line.split()
                if not words and line_words == ["END", section]:
                    section = None
                    continue
                if not words and line_words and line_words[0] != "-":
                    fail(f"{self.path}:{number}: not parsed: {line.strip()[:80]}")
                for word in line_words:
                    depth += (word == "(") - (word == ")")
                    if section == "NETS" and word == "+" and depth == 0:
                        routing = True
                        break
                    words.append(word)
                if routing and line.rstrip().endswith(";"):
                    routing = False
                elif not (words and words[-1] == ";"):
                    continue
                words = words if words[-1] != ";" else words[:-1]
                if section == "COMPONENTS":
                    if len(words) < 3:
                        fail(f"{self.path}:{number}: component not parsed: {' '.join(words)[:80]}")
                    self.cells[unescape(words[1])] = words[2]
                else:
                    self.add_net(words, number)
                counted[section] += 1
                words, depth = [], 0

        for name in ("COMPONENTS", "NETS"):
            if name not in declared:
                fail(f"{self.path}: no {name} section")
            if counted[name] != declared[name]:
                fail(f"{self.path}: {counted[name]} of {declared[name]} {name} read")
        if section or words:
            fail(f"{self.path}: ends inside {section or 'a statement'}")
        if not ended:
            fail(f"{self.path}: no END DESIGN")
        if not self.cells:
            fail(f"{self.path}: no components")

    def add_net(self, words, number):
        if len(words) < 2 or words[0] != "-":
            fail(f"{self.path}:{number}: net not parsed: {' '.join(words)[:80]}")
        net = unescape(words[1])
        start = 2
        while start < len(words):
            try:
                close = words.index(")", start)
            except ValueError:
                close = start
            group = words[start + 1:close]
            if words[start] != "(" or len(group) not in (2, 4) or group[2:] not in ([], ["+", "SYNTHESIZED"]):
                fail(f"{self.path}:{number}: connection of {net} not parsed: {' '.join(words[start:max(close + 1, start + 4)])}")
            pin = (unescape(group[0]), unescape(group[1]))
            self.net_pins[net].append(pin)
            self.net_of[pin] = net
            start = close + 1


# TRACING
def is_hold(name):
    return name.startswith("hold")


def sinks_of(layout, buffer):
    sinks, seen, queue = [], {buffer}, [buffer]
    while queue:
        net = layout.net_of.get((queue.pop(), "Y"))
        for instance, pin in layout.net_pins.get(net, []):
            if is_hold(instance) and pin == "A":
                if instance not in seen:
                    seen.add(instance)
                    queue.append(instance)
            elif not (is_hold(instance) and pin == "Y"):
                sinks.append((instance, pin))
    return sinks


def is_repeater(layout, instance):
    return is_hold(instance) or re.match(r"(BUF|HB|INV)", layout.cells.get(instance, "")) is not None


# The driver of a pin, past the buffers and inverters that the repairs add, and the hold buffers passed.
def source_of(layout, instance, pin):
    net = layout.net_of.get((instance, pin))
    passed = []
    while True:
        drivers = [name for name, pin in layout.net_pins.get(net, [])
                   if pin in OUTPUT_PINS or pin.startswith("rd_out") or name == "PIN"]
        if len(drivers) != 1 or drivers[0] in passed:
            return None, passed
        if not is_repeater(layout, drivers[0]):
            return drivers[0], passed
        passed.append(drivers[0])
        net = layout.net_of.get((drivers[0], "A"))


def cause_of(layout, sinks):
    kinds = set()
    for instance, pin in sinks:
        cell = layout.cells.get(instance, "")
        if cell.startswith("fakeram"):
            return "SRAM pin"
        if cell.startswith("SDF") and pin == "SI":
            kinds.add("SI")
        elif instance == "PIN" or not cell:
            kinds.add("other")
        else:
            kinds.add("logic")
    if kinds == {"SI"}:
        return "scan SI"
    if kinds == {"logic"}:
        return "functional"
    if kinds == {"SI", "logic"}:
        return "mixed"
    return "other"


# SAME OR DIFFERENT CLOCK LEAF
# Every SI pin is traced back to the flop that drives it, and the two are compared by the nets on
# their CLK pins. The hold buffers passed on the way take the connection's kind.
def leaf_split(layout):
    connections = defaultdict(Counter)
    kind_of = {}
    leaves = set()
    for instance, cell in layout.cells.items():
        if not cell.startswith("SDF") or (instance, "SI") not in layout.net_of:
            continue
        leaves.add(layout.net_of.get((instance, "CLK")))
        source, passed = source_of(layout, instance, "SI")
        launch = layout.net_of.get((source, "CLK"))
        if source == "PIN":
            kind = "from a port"
        elif launch is None:
            kind = "other source"
        elif launch == layout.net_of.get((instance, "CLK")):
            kind = "same leaf"
        else:
            kind = "different leaves"
        buffered = any(is_hold(name) for name in passed)
        connections[kind]["buffered" if buffered else "unbuffered"] += 1
        for name in passed:
            kind_of[name] = kind
    return connections, kind_of, leaves


# Functional buffers whose loads are a buffer or an inverter that feeds SRAM or SI pins.
def one_cell_further(layout, buffers):
    found = Counter()
    for buffer in buffers:
        reached = set()
        for instance, _ in sinks_of(layout, buffer):
            if is_repeater(layout, instance):
                net = layout.net_of.get((instance, "Y"))
                load = [pin for pin in layout.net_pins.get(net, []) if pin != (instance, "Y")]
                reached.add(cause_of(layout, load))
        found.update(reached & {"SRAM pin", "scan SI"})
    return found


# MAIN
parser = argparse.ArgumentParser(description="Hold buffers of a layout by cause and by the stage that added them.")
parser.add_argument("final", help="final DEF")
parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                    help="stage DEF, earliest first; a buffer counts for the first stage that names it")
parser.add_argument("--max", type=int, help="fail when the final layout has more hold buffers")
parser.add_argument("--tsv", help="write the table here")
options = parser.parse_args()

stages = []
for entry in options.stage:
    name, _, path = entry.partition("=")
    if not name or not path:
        fail(f"--stage {entry}: NAME=DEF expected")
    stages.append((name, path))
if not any(os.path.realpath(path) == os.path.realpath(options.final) for _, path in stages):
    stages.append(("final", options.final))
names = [name for name, _ in stages]
if len(set(names)) != len(names):
    fail(f"stage names repeat: {' '.join(names)}")

final = Layout(options.final)
buffers = sorted(name for name in final.cells if is_hold(name))

# STAGES
stage_of = {}
present = {}
for name, path in stages:
    layout = final if os.path.realpath(path) == os.path.realpath(options.final) else Layout(path)
    present[name] = {instance for instance in layout.cells if is_hold(instance)}
    for buffer in present[name]:
        stage_of.setdefault(buffer, name)

# CAUSES
table = defaultdict(Counter)
cause = {}
for buffer in buffers:
    cause[buffer] = cause_of(final, sinks_of(final, buffer))
    table[cause[buffer]][stage_of[buffer]] += 1

# TABLE
rows = [[kind] + [table[kind][name] for name in names] + [sum(table[kind].values())] for kind in CAUSES]
rows.append(["total"] + [sum(table[kind][name] for kind in CAUSES) for name in names] + [len(buffers)])
header = ["cause"] + names + ["total"]
print(f"hold buffers of {options.final}")
print(f"{header[0]:<12}" + "".join(f"{word:>8}" for word in header[1:]))
for row in rows:
    print(f"{row[0]:<12}" + "".join(f"{value:>8,}" for value in row[1:]))
print("in each stage DEF  " + "  ".join(f"{name} {len(present[name]):,}" for name in names))
gone = {name: len(present[name] - set(buffers)) for name in names}
if any(gone.values()):
    print("removed later      " + "  ".join(f"{name} {gone[name]:,}" for name in names))

# A name that leaves a stage and comes back would be counted for the wrong stage.
gaps = [buffer for buffer in buffers if any(buffer not in present[name] for name in names[names.index(stage_of[buffer]):])]
if gaps:
    print(f"named again later  {len(gaps)}, first {gaps[0]}")

# SCAN SI BY CLOCK LEAF
connections, kind_of, leaves = leaf_split(final)
scan_buffers = Counter(kind_of.get(buffer, "not traced") for buffer in buffers if cause[buffer] == "scan SI")
print(f"scan flops         {sum(sum(counts.values()) for counts in connections.values()):,} on {len(leaves):,} clock leaf nets")
print("scan SI connections, buffered of all  " + "  ".join(
    f"{kind} {counts['buffered']:,} of {sum(counts.values()):,}" for kind, counts in sorted(connections.items())))
print("scan SI buffers    " + "  ".join(f"{kind} {count:,}" for kind, count in sorted(scan_buffers.items())))

further = one_cell_further(final, [buffer for buffer in buffers if cause[buffer] == "functional"])
print("functional, reaching through one buffer or inverter  " + "  ".join(f"{kind} {further[kind]:,}" for kind in ("scan SI", "SRAM pin")))

if options.tsv:
    try:
        with open(options.tsv, "w") as stream:
            for row in [header] + rows:
                stream.write("\t".join(str(value) for value in row) + "\n")
    except OSError as error:
        fail(f"cannot write {options.tsv}: {error}")

# BOUND
if options.max is not None:
    if len(buffers) > options.max:
        fail(f"{len(buffers):,} hold buffers, bound {options.max:,}")
    print(f"PASS  {len(buffers):,} hold buffers, bound {options.max:,}")
