#!/usr/bin/env python3
import argparse
import csv
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

from results import finish, report, stop

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TYPICAL_LIBERTY = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
SENSOR = "u_sensor"
NET = "VDD_SNS"
DROP_LIMIT_PCT = 2.0

def shown(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


# INPUTS
parser = argparse.ArgumentParser()
parser.add_argument("--ir", default=ROOT / "build" / "signoff" / "nmb" / "ir", help="folder of the sign-off run's IR files")
parser.add_argument("--def", dest="layout", help="the signed-off DEF (default: [files] def of signoff/nmb.toml)")
parser.add_argument("--supply", type=float, help="supply in volts (default: the typical corner's nominal voltage)")
arguments = parser.parse_args()

configuration = tomllib.loads((ROOT / "signoff" / "nmb.toml").read_text())
layout = Path(arguments.layout) if arguments.layout else ROOT / configuration["files"]["def"]
power = configuration.get("power", {})
included = configuration.get("include", [])
for path in [included] if isinstance(included, str) else included:
    power = power | tomllib.loads((ROOT / path).read_text()).get("power", {})

# SUPPLY
# The sign-off run solves the grid at its power corner, the typical one unless [power] names another,
# and every voltage in its files is against that corner's nominal voltage.
if arguments.supply:
    supply, source = arguments.supply, "given on the command line"
elif NET in power.get("volts", {}):
    supply, source = float(power["volts"][NET]), "power.volts of the sign-off configuration"
elif "corner" in power:
    stop(f"the sign-off configuration names the power corner {power['corner']}, so --supply must be given",
         "vdd_sns_drop   supply not known")
else:
    try:
        with gzip.open(TYPICAL_LIBERTY, "rt") as stream:
            nominal = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", stream.read(200000))
    except OSError as error:
        stop(f"cannot read {TYPICAL_LIBERTY}: {error}", "vdd_sns_drop   supply not known")
    if not nominal:
        stop(f"no nom_voltage in {TYPICAL_LIBERTY.name}", "vdd_sns_drop   supply not known")
    supply, source = float(nominal.group(1)), f"nominal voltage of the typical corner ({TYPICAL_LIBERTY.name})"
print(f"supply   {supply:.3f} V, {source}")


# IR DROP
def voltages(path):
    if not path.is_file():
        stop(f"{shown(path)} not found, so the sign-off IR check has not run on this layout",
             f"vdd_sns_drop   no IR result at {shown(path)}")
    rows = []
    with open(path, newline="") as stream:
        table = csv.DictReader(stream)
        needed = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if not table.fieldnames or not needed <= set(table.fieldnames):
            stop(f"{path} has columns {table.fieldnames}, not {sorted(needed)}", f"vdd_sns_drop   unreadable {path.name}")
        for number, row in enumerate(table, start=2):
            try:
                rows.append((row["Instance"].replace("\\", ""), row["Terminal"], float(row["X location"]),
                             float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                stop(f"{path} line {number} not read: {row}", f"vdd_sns_drop   unreadable {path.name}")
    if not rows:
        stop(f"{path} holds no instance pin", f"vdd_sns_drop   no voltages in {path.name}")
    return rows


ir = Path(arguments.ir)
sensed = voltages(ir / f"{NET}.voltage.csv")
core = voltages(ir / "VDD.voltage.csv")

highest = max(row[4] for row in sensed)
if highest > supply + 1e-6:
    stop(f"{NET} reads {highest:.4f} V, above the {supply:.3f} V supply, so the supply taken is not the run's",
         "vdd_sns_drop   supply does not match the IR run")

instance, terminal, x, y, lowest = min(sensed, key=lambda row: row[4])
drop = supply - lowest
share = 100 * drop / supply
report(share <= DROP_LIMIT_PCT,
       f"{NET} worst static drop {1e3 * drop:.2f} mV ({share:.2f}% of {supply:.3f} V) at {instance}/{terminal} "
       f"({x:.3f}, {y:.3f}), limit {DROP_LIMIT_PCT:g}%",
       f"vdd_sns_drop   {share:.2f}% against {DROP_LIMIT_PCT:g}%")

# The solver's own view of the loads: only the sensor hangs on VDD_SNS, and the sensor on nothing else.
others = sorted({f"{row[0]}/{row[1]}" for row in sensed if row[0] != SENSOR})
joined = sorted({f"{row[0]}/{row[1]}" for row in core if row[0] == SENSOR})
report(not others and not joined,
       f"{NET} in the IR run feeds {SENSOR} alone ({len(sensed)} pin nodes), and VDD does not reach {SENSOR}"
       + (f", but {NET} feeds {' '.join(others[:4])}" if others else "")
       + (f", but VDD reaches {' '.join(joined[:4])}" if joined else ""),
       f"vdd_sns_ir_loads   {len(others)} pins other than the sensor on {NET}, {len(joined)} sensor pins on VDD, in the IR run")


# LAYOUT
# Supply nets in a DEF list their pins one by one or as ( * PIN ), which takes in every component
# whose master has that pin, so the masters' pins come from the LEFs.
def lef_pins(paths):
    pins = {}
    for path in paths:
        if not path.is_file():
            stop(f"{path} not found", "vdd_sns_loads   LEF missing")
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = set()
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pins[macro].add(words[1])
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return pins


def statements(stream):
    # Yields the statements of one DEF section, up to its END line.
    parts = []
    for line in stream:
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(parts)
            parts = []
        elif line.startswith("END ") and not "".join(parts[:-1]).strip():
            return
    if parts and "".join(parts).strip():
        stop(f"{layout} ends inside a section", "vdd_sns_loads   DEF not read")


if not layout.is_file():
    stop(f"{shown(layout)} not found", f"vdd_sns_loads   no layout at {shown(layout)}")

masters = {}
connections = {}
pins_of_net = {}
with open(layout, errors="replace") as stream:
    for line in stream:
        section = line.split()[0] if line.strip() else ""
        if section == "COMPONENTS":
            for statement in statements(stream):
                words = statement.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[words[1].replace("\\", "")] = words[2]
        elif section == "PINS":
            for statement in statements(stream):
                pin = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                if pin:
                    pins_of_net.setdefault(pin.group(2), []).append(pin.group(1))
        elif section in ("NETS", "SPECIALNETS"):
            for statement in statements(stream):
                net = re.match(r"\s*-\s+(\S+)", statement)
                if net:
                    head = statement.split("+")[0]
                    connections.setdefault(net.group(1), []).extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
if not masters or not connections:
    stop(f"{layout} has no components or no nets", "vdd_sns_loads   DEF not read")

lefs = [PLATFORM / "lef" / "fakeram_256x128.lef", PLATFORM / "lef" / "fakeram7_256x32.lef",
        ROOT / "views" / "droop_thermal_sensor.lef", *sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))]
pins_of_master = lef_pins(lefs)
unknown = sorted({master for master in masters.values() if master not in pins_of_master})
if unknown:
    stop(f"no LEF for {' '.join(unknown[:4])}", "vdd_sns_loads   masters without LEF")


def instance_pins(net):
    found = set()
    for component, pin in connections.get(net, []):
        if component == "PIN":
            continue
        if component == "*":
            found.update((name, pin) for name, master in masters.items() if pin in pins_of_master[master])
        else:
            found.add((component.replace("\\", ""), pin))
    return found


on_net = instance_pins(NET)
strangers = sorted(f"{name}/{pin}" for name, pin in on_net if name != SENSOR)
sensor_pins = sorted(pin for name, pin in on_net if name == SENSOR)
elsewhere = sorted(f"{net}" for net in connections if net != NET and any(name == SENSOR and pin == NET for name, pin in instance_pins(net)))
block_pins = pins_of_net.get(NET, [])
good = NET in connections and sensor_pins == [NET] and not strangers and not elsewhere and block_pins
report(good,
       f"{NET} in {layout.name}: block pins {' '.join(block_pins) or 'none'}, instance pins "
       f"{' '.join([f'{SENSOR}/{pin}' for pin in sensor_pins] + strangers[:6]) or 'none'}"
       + (f", and {SENSOR}/{NET} also on {' '.join(elsewhere)}" if elsewhere else ""),
       f"vdd_sns_loads   {len(strangers)} pins other than {SENSOR}/{NET} on {NET}, "
       f"{len(block_pins)} block pins" + (f", sensor pin also on {' '.join(elsewhere)}" if elsewhere else ""))

finish()
