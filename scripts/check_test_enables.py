#!/usr/bin/env python3
"""Scan enables of a routed DEF: no net may drive the test enable (SE) of a clock gate and the scan
enable of a flop together, and the gates' branch buffer must be there. The shift constraints hold
the gates' SE at 0 for the timer, and on a shared net that value would reach the flops too.

Usage: check_test_enables.py DEF [--branch INSTANCE]
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--branch", default="scan_en_gates_buffer")
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL  {message}")
    print(f"check_test_enables   {message}")
    sys.exit(1)


try:
    text = open(arguments.layout).read()
except OSError as error:
    stop(f"cannot read {arguments.layout}: {error}")


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        stop(f"{arguments.layout} has no {name} section")
    return found.group(1)


# COMPONENTS
masters = {}
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section("COMPONENTS"), re.M):
    masters[name.replace("\\", "")] = master
if not masters:
    stop("no component read")

# NETS
gates = flops = mixed = 0
examples = []
for net in section("NETS").split(";"):
    header = re.match(r"\s*-\s+(\S+)", net)
    if not header:
        continue
    pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)]
    kinds = set()
    for instance, pin in pins:
        if pin != "SE" or instance == "PIN":
            continue
        master = masters.get(instance)
        if master is None:
            stop(f"net {header.group(1)} names {instance}, which is no component")
        if master.startswith("ICG"):
            kinds.add("gate")
            gates += 1
        elif master.startswith("SDF"):
            kinds.add("flop")
            flops += 1
        else:
            stop(f"{instance} ({master}) has an SE pin and is neither a clock gate nor a scan flop")
    if kinds == {"gate", "flop"}:
        mixed += 1
        examples.append(header.group(1))

if not gates or not flops:
    stop(f"{gates} gate and {flops} flop test enables found, expected both")
summary = f"{gates} gate and {flops} flop SE pins, {mixed} nets with both"
if mixed:
    stop(f"{summary} (first: {', '.join(examples[:3])})")
if arguments.branch not in masters:
    stop(f"{summary}, but the gates' branch buffer {arguments.branch} is missing")
print(f"PASS  {summary}; {arguments.branch} ({masters[arguments.branch]}) is placed")
print(f"check_test_enables   {summary}")
