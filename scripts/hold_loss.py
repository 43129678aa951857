#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--final", required=True, help="hold slacks on the extracted wires")
parser.add_argument("--estimate", action="append", required=True, help="NAME=TSV of the same layout on a stage's estimate")
parser.add_argument("--near", type=float, default=60.0, help="only endpoints whose final slack is below this, in ps")
args = parser.parse_args()


def load(path):
    rows = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                rows[row["endpoint"]] = (row["class"], float(row["slack_ps"]))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL hold_loss: {path}: {error}")
        sys.exit(1)
    if not rows:
        print(f"FAIL hold_loss: {path} has no endpoints")
        sys.exit(1)
    return rows


# LOSS BY CLASS
# The loss is the estimate's slack less the extracted one: above 0 the estimate is optimistic.
final = load(args.final)
print(f"{'estimate':16s}{'class':16s}{'endpoints':>10s}{'pessimism':>11s}{'median':>8s}{'p99':>8s}{'optimism':>10s}")
for entry in args.estimate:
    name, path = entry.split("=", 1)
    estimate = load(path)
    losses = {}
    for endpoint, (kind, slack) in final.items():
        if slack < args.near and endpoint in estimate:
            losses.setdefault(kind, []).append(estimate[endpoint][1] - slack)
    if not losses:
        print(f"FAIL hold_loss: no endpoint of {path} below {args.near} ps")
        sys.exit(1)
    for kind, values in sorted(losses.items()):
        values.sort()
        p99 = values[int(0.99 * (len(values) - 1))]
        print(f"{name:16s}{kind:16s}{len(values):10d}{values[0]:11.1f}{values[len(values) // 2]:8.1f}{p99:8.1f}{values[-1]:10.1f}")
    every = sorted(value for values in losses.values() for value in values)
    print(f"{name:16s}{'all':16s}{len(every):10d}{every[0]:11.1f}{every[len(every) // 2]:8.1f}{every[int(0.99 * (len(every) - 1))]:8.1f}{every[-1]:10.1f}")
