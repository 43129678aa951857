#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF with the table's connections and those nets unrouted")
parser.add_argument("routed", help="DEF of the scratch session with the table's nets routed")
parser.add_argument("nets", help="the table's nets, one a line")
parser.add_argument("output")
arguments = parser.parse_args()


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def net_statements(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    statements = {}
    for match in re.finditer(r"^ *- (\S+).*?;\n", body, re.S | re.M):
        statements[match.group(1)] = match.group(0)
    return text, start, end, statements


patched_text, start, end, patched = net_statements(arguments.patched)
_, _, _, routed = net_statements(arguments.routed)
names = [escape(line.strip()) for line in open(arguments.nets) if line.strip()]


def connections(statement):
    return re.findall(r"\( (\S+ \S+) \)", statement.split("+ ROUTED")[0])


body = patched_text[start:end + 1]
for name in names:
    if name not in patched or name not in routed:
        sys.exit(f"splice: net {name} is missing from {'the patched' if name not in patched else 'the routed'} DEF")
    if sorted(connections(patched[name])) != sorted(connections(routed[name])):
        sys.exit(f"splice: net {name} has other pins in the two DEFs")
    if "+ ROUTED" in patched[name]:
        sys.exit(f"splice: net {name} is still routed in the patched DEF")
    if len(connections(routed[name])) > 1 and "+ ROUTED" not in routed[name]:
        sys.exit(f"splice: net {name} has no wiring in the routed DEF")
    if body.count(patched[name]) != 1:
        sys.exit(f"splice: net {name} is not found once in the patched DEF")
    body = body.replace(patched[name], routed[name])

open(arguments.output, "w").write(patched_text[:start] + body + patched_text[end + 1:])
print(f"splice: wiring of {len(names)} nets taken from {arguments.routed}")
