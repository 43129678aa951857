#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the start layout")
parser.add_argument("final", help="DEF after the change")
parser.add_argument("--nets", help="the change's nets, one a line, which alone may differ")
arguments = parser.parse_args()


def nets(path):
    text = open(path).read()
    try:
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
    except ValueError:
        sys.exit(f"FAIL  {path} has no NETS section")
    body = text[text.index("\n", start + 1) + 1:end + 1]
    statements = {}
    for match in re.finditer(r"^ *- (\S+)(.*?);\n", body, re.S | re.M):
        statements[match.group(1).replace("\\", "")] = match.group(2)
    declared = int(text[start:].split()[1])
    if declared != len(statements):
        sys.exit(f"FAIL  {path} declares {declared} nets and {len(statements)} were read")
    return statements


def wiring(statement):
    parts = statement.split("+ ROUTED", 1)
    return parts[1] if len(parts) > 1 else ""


start = nets(arguments.start)
final = nets(arguments.final)
allowed = set()
if arguments.nets:
    allowed = {line.strip() for line in open(arguments.nets) if line.strip()}

changed = sorted(name for name in set(start) | set(final)
                 if name not in start or name not in final or start[name] != final[name])
rewired = sorted(name for name in changed if name in start and name in final and wiring(start[name]) != wiring(final[name]))
clocks = [name for name in start if "USE CLOCK" in start[name]]
clocks_changed = [name for name in clocks if name in changed]
outside = [name for name in changed if name not in allowed]

print(f"nets: {len(start)} in the start, {len(final)} after, {len(changed)} differ "
      f"({len(rewired)} in their wiring, {len([n for n in changed if n not in start])} new)")
print(f"clock nets: {len(clocks)}, {len(clocks) - len(clocks_changed)} with wiring and pins equal to the start")
if arguments.nets:
    print(f"the change's nets: {len(allowed)}, of which {len([n for n in allowed if n in changed])} differ")
for name in changed:
    print(f"  {'changed' if name in allowed else 'OUTSIDE'}  {name}")
if clocks_changed or (arguments.nets and outside):
    print(f"FAIL  {len(outside)} nets differ outside the change, {len(clocks_changed)} clock nets differ")
    sys.exit(1)
print("PASS  every net outside the change has the start's pins and wiring")
