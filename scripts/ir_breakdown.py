#!/usr/bin/env python3
"""Break the static drop of a supply net down by the layers that carry it."""
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

GROUPS = ["none", "rail", "stack", "m8", "m9"]
LABELS = {
    "rail": "M1/M2 rails",
    "stack": "V2 to V7 stacks",
    "m8": "M8 mesh and V8",
    "m9": "M9 straps",
}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--power", required=True, help="instances.tsv of the sign-off power run")
parser.add_argument("--config", default="signoff/nmb.toml")
parser.add_argument("--net", default="VSS")
parser.add_argument("--out", required=True)
parser.add_argument("--worst", type=int, default=10)
args = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("ir_breakdown: FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "asap7")
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
               if re.match(r"asap7sc7p5t_28_\w+_1x_220121a\.lef$", name))
lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef"), os.path.join(platform, "lef", "fakeram7_256x32.lef"),
         os.path.join(project, "views", "droop_thermal_sensor.lef")]

with open(args.config, "rb") as handle:
    config = tomllib.load(handle)
macro_mw = {}
if "include" in config:
    with open(config["include"], "rb") as handle:
        macro_mw.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
macro_mw.update(config.get("power", {}).get("macro_mw", {}))
sources = config.get("power", {}).get("sources", {}).get(args.net)
if not sources:
    sys.exit(f"ir_breakdown: {args.config} has no power.sources for {args.net}")
os.makedirs(args.out, exist_ok=True)
sources_file = os.path.join(args.out, f"{args.net}.sources")
with open(sources_file, "w") as handle:
    for layer, x, y in sources:
        handle.write(f"{layer} {x} {y}\n")

# SHEET RESISTANCE
# The platform's wire values are per micron of minimum width. M8 and M9 have none, so they take
# M7's sheet resistance, and V9 takes V8's cut resistance.
widths = {}
layer = None
for line in open(lefs[0]):
    match = re.match(r"\s*LAYER (\S+)", line)
    if match:
        layer = match.group(1)
    match = re.match(r"\s*WIDTH ([\d.]+) ;", line)
    if match and layer and layer not in widths:
        widths[layer] = float(match.group(1))
ohms = {}
for line in open(os.path.join(platform, "setRC.tcl")):
    match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
    if match:
        ohms[match.group(1)] = float(match.group(2)) * 1000.0 * widths[match.group(1)]
    match = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
    if match:
        ohms[match.group(1)] = float(match.group(2)) * 1000.0
if not all(f"M{index}" in ohms for index in range(1, 8)) or not all(f"V{index}" in ohms for index in range(1, 9)):
    sys.exit("ir_breakdown: setRC.tcl did not give M1 to M7 and V1 to V8")
ohms["M8"] = ohms["M9"] = ohms["M7"]
ohms["V9"] = ohms["V8"]
ohms_file = os.path.join(args.out, "ohms.tcl")
with open(ohms_file, "w") as handle:
    for name, value in sorted(ohms.items()):
        handle.write(f"[[ord::get_db_tech] findLayer {name}] setResistance {value:.6g}\n")


# INSTANCE POWER
# Each macro draws its stated power on top of its Liberty power, as in the sign-off analysis.
power_file = os.path.join(args.out, "instances.tsv")
with open(args.power) as source, open(power_file, "w") as target:
    reader = csv.DictReader(source, delimiter="\t")
    target.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
    for row in reader:
        total = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
        target.write(f"{row['instance']}\t{row['cell']}\t0\t0\t0\t{total}\n")


def run(group):
    voltages = os.path.join(args.out, f"{args.net}.{group}.csv")
    log = os.path.join(args.out, f"{args.net}.{group}.log")
    environment = dict(os.environ, IR_DEF=args.layout, IR_LEFS=" ".join(lefs), IR_POWER=power_file,
                       IR_SOURCES=sources_file, IR_NET=args.net, IR_GROUP=group, IR_OUT=voltages,
                       IR_OHMS=ohms_file)
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(project, "scripts", "ir_breakdown.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = open(log).read()
    if status != 0 or "IR BREAKDOWN DONE" not in text:
        raise RuntimeError(f"{group}: the grid analysis failed, see {log}")
    drops = {}
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            drops[(row["Instance"], row["Terminal"])] = (float(row["Voltage"]), float(row["X location"]), float(row["Y location"]))
    if not drops:
        raise RuntimeError(f"{group}: {voltages} holds no pins")
    return group, drops


with ThreadPoolExecutor(max_workers=len(GROUPS)) as pool:
    try:
        results = dict(pool.map(run, GROUPS))
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        sys.exit(f"ir_breakdown: {error}")

# TABLE
# Ground pins rise above 0 V and power pins fall below the supply.
supply = 0.0 if args.net == "VSS" else 0.7


def drop(value):
    return abs(value - supply) * 1000.0


base = results["none"]
worst = sorted(base, key=lambda key: -drop(base[key][0]))[: args.worst]
print(f"{args.net}: worst drop {drop(base[worst[0]][0]):.2f} mV ({drop(base[worst[0]][0]) / 7.0:.2f}%)")
print("share of the drop at each pin that a near-ideal layer group takes away (mV)")
print(f"{'instance':44s} {'x':>8s} {'y':>8s} {'drop':>6s} " + " ".join(f"{group:>6s}" for group in GROUPS[1:]))
for key in worst:
    value, x, y = base[key]
    shares = [drop(value) - drop(results[group][key][0]) for group in GROUPS[1:]]
    print(f"{key[0][:44]:44s} {x:8.2f} {y:8.2f} {drop(value):6.2f} " + " ".join(f"{share:6.2f}" for share in shares))
for group in GROUPS[1:]:
    rest = max(drop(entry[0]) for entry in results[group].values())
    print(f"worst drop with {LABELS[group]} near ideal: {rest:.2f} mV ({rest / 7.0:.2f}%)")
