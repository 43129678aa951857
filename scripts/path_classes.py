#!/usr/bin/env python3
"""Sorts the endpoints that scripts/path_classes.tcl wrote into the classes of the 1.25 GHz
grade's plan (specification, section The 1.25 GHz grade) and prints their counts and worst slack.

Each class gets the number of endpoints that fail (slack below 0) and its worst slack among the
endpoints listed, which reach up to the bound that the TSVs were written with (--bound, in ps).

Usage: path_classes.py --bound PS [--rst] TSV...   (one TSV a corner; a file with a missing column,
an unknown kind or another header fails)
"""
import argparse
import csv
import sys

COLUMNS = ["side", "slack_ps", "start", "start_kind", "start_cell", "end", "end_kind", "end_cell"]
KINDS = {"port", "macro", "gate", "cell"}

# Class order is the plan's; the first rule that matches a path decides.
CLASSES = [
    ("gate enables", "the enable of a register or SRAM clock gate"),
    ("ports", "a path from an input port or to an output port, rst_n included"),
    ("sensor", "a path from or to the sensor's pins"),
    ("out of the macros", "from an SRAM's data output"),
    ("level loop", "from a lane register to a lane register or an SRAM input"),
    ("into the macros", "to an SRAM input from outside the lanes"),
    ("offset unit", "inside u_offset"),
    ("other", "any other path"),
]


def unit(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else name.split("/")[0]


def port_group(name):
    name = name.replace("\\", "")
    for prefix, label in (("in_ready", "west output"), ("in_", "west inputs"), ("out_", "east outputs"),
                          ("ahb_", "north"), ("rst_n", "core reset"), ("scan_", "test"), ("sns_", "test")):
        if name.startswith(prefix):
            return label
    raise SystemExit(f"port {name} belongs to no group")


def classify(row):
    if row["end_kind"] == "gate":
        return "gate enables", ""
    if row["start_kind"] == "port":
        return "ports", port_group(row["start"])
    if row["end_kind"] == "port":
        return "ports", port_group(row["end"])
    if "droop_thermal_sensor" in (row["start_cell"], row["end_cell"]):
        return "sensor", ""
    if row["start_kind"] == "macro":
        return "out of the macros", ""
    lane_start = unit(row["start"]).startswith("g_lane")
    if lane_start and (unit(row["end"]).startswith("g_lane") or row["end_kind"] == "macro"):
        return "level loop", ""
    if row["end_kind"] == "macro":
        return "into the macros", ""
    if unit(row["start"]) == "u_offset" and unit(row["end"]) == "u_offset":
        return "offset unit", ""
    return "other", unit(row["end"])


def read(path):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row.values() or row["side"] not in ("max", "min") or \
                row["start_kind"] not in KINDS or row["end_kind"] not in KINDS:
            raise SystemExit(f"{path}:{number}: line not understood: {row}")
        row["slack_ps"] = float(row["slack_ps"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bound", type=float, required=True, help="slack bound of the TSVs, ps")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    parser.add_argument("tsv", nargs="+")
    args = parser.parse_args()
    table = {}
    for path in args.tsv:
        for row in read(path):
            if row["slack_ps"] > args.bound:
                raise SystemExit(f"{path}: {row['end']} at {row['slack_ps']} ps is above the bound")
            name, detail = classify(row)
            entry = table.setdefault((row["side"], name, detail), {"failing": 0, "worst": None})
            entry["failing"] += row["slack_ps"] < 0
            if entry["worst"] is None or row["slack_ps"] < entry["worst"]["slack_ps"]:
                entry["worst"] = row
    sides = sorted({row_side for row_side, _, _ in table} | {"max"}, key=lambda side: side != "max")
    for side in sides:
        for name, _ in CLASSES:
            if not any(key[0] == side and key[1] == name for key in table):
                table[(side, name, "")] = {"failing": 0, "worst": None}
    order = {name: index for index, (name, _) in enumerate(CLASSES)}
    keys = sorted(table, key=lambda key: (key[0] != "max", order[key[1]], key[2]))
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - check\n     - class\n     - failing endpoints\n     - worst (ps)\n     - worst path")
    for side, name, detail in keys:
        entry = table[(side, name, detail)]
        worst = entry["worst"]
        label = f"{name}, {detail}" if detail else name
        check = "setup" if side == "max" else "hold"
        if worst is None:
            slack, path = f">= {args.bound:+.0f}", ""
        else:
            slack = f"{worst['slack_ps']:+.1f}"
            path = f"{worst['start'].replace(chr(92), '')} to {worst['end'].replace(chr(92), '')}"
        if args.rst:
            print(f"   * - {check}\n     - {label}\n     - {entry['failing']:,}\n     - {slack}\n     - {'``' + path + '``' if path else ''}")
        else:
            print(f"{check:5} {label:32} {entry['failing']:6d} {slack:>8}  {path}")

if __name__ == "__main__":
    sys.exit(main())
