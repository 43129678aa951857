#!/usr/bin/env python3
"""Turn an output port of a netlist's top module into an internal wire."""
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: drop_port.py TOP PORT IN.v OUT.v")
top, port, source, target = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit(f"drop_port: module {top} not found in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {top} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s*\[[0-9:]+\])?\s*%s\s*;" % re.escape(port), re.M)
text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
open(target, "w").write(text)
