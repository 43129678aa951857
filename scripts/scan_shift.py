#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
TESTBENCH = ROOT / "tests" / "scan_shift_tb.sv"
MODELS = ["droop_thermal_sensor_pkg.sv", "droop_thermal_sensor.sv", "fakeram_256x128.sv", "fakeram7_256x32.sv"]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CHAINS = 16
HCLK_CHAINS = {15}
SPARE_FLOP = r"spare_c\d+_flop\d+"
RESET_SYNC = "u_reset_sync."
SIM_SECONDS = 1800


def fail(message, figure=None):
    print(f"FAIL  {message}")
    if figure:
        print(figure)
    sys.exit(1)


# CELL MODELS
# The kit ships RVT models only, and repeats its primitives in every file. One library is written with
# each primitive once and every module under the RVT, LVT and SLVT names.
def cell_library():
    kit = PLATFORM / "verilog" / "stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        fail(f"cell models missing in {kit}: {' '.join(missing) or 'asap7sc7p5t_*.v'}")
    library = BUILD / "cells" / "asap7_cells.v"
    if library.is_file() and all(library.stat().st_mtime > path.stat().st_mtime for path in sources):
        return library

    primitives = {}
    modules = []
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)
    if not modules:
        fail(f"no cell models read from {kit}")

    parts = ["`timescale 1ns/10ps", *primitives.values()]
    for vt in ("R", "L", "SL"):
        parts += [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module) for module in modules]
    library.parent.mkdir(parents=True, exist_ok=True)
    partial = library.with_suffix(f".{os.getpid()}")
    partial.write_text("\n\n".join(parts) + "\n")
    partial.replace(library)
    return library


def output_pins(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for direction, declaration in re.findall(r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))",
                                                      match.group(2), re.S):
                if direction == "output":
                    declaration = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration)
                    names.update(re.findall(r"\w+", declaration))
            outputs[match.group(1)] = names
    return outputs


# NETLIST
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=])")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    tokens = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            break
        tokens.append(match.group(1))
        position = match.end()
    if text[position:].strip():
        line = text.count("\n", 0, position) + 1
        fail(f"netlist not parsed near line {line}: {text[position:position + 60].strip()!r}")
    return tokens


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.driver = {}
        self.assigned = {}
        self.cells = {}
        self.tokens = tokens_of(path.read_text())
        self.at = 0
        self.widths = {}
        self.parse()

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            fail("netlist ends early")
        token = self.tokens[self.at]
        if expected and token != expected:
            fail(f"netlist not parsed: '{expected}' expected, '{token}' found at token {self.at}")
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ""

    def skip_statement(self):
        while self.take() != ";":
            pass

    # Each net expression is returned as a list of bit names, such as scan_in[3] or _123_.
    def bits(self):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.bits()
                if self.take() == "}":
                    return result
        if re.match(r"\d+'", token):
            return [f"constant {token}"] * int(token.split("'")[0])
        name = name_of(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.widths:
            high, low = self.widths[name]
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def declaration(self, kind):
        self.take()
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = name_of(self.take())
            if width:
                self.widths[name] = width
            if kind == "input":
                if width:
                    high, low = width
                    step = 1 if low >= high else -1
                    self.inputs.update(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    self.inputs.add(name)
            if self.take() == ";":
                return

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while self.peek() != "endmodule":
            if not self.peek():
                fail("netlist has no endmodule")
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                self.take()
                targets = self.bits()
                self.take("=")
                sources = self.bits()
                self.take(";")
                if len(targets) != len(sources):
                    fail(f"assign of {len(sources)} bits to {len(targets)}: {targets[0]}")
                self.assigned.update(zip(targets, sources))
            else:
                self.instance()
        self.take("endmodule")
        if self.peek():
            fail("netlist holds more than one module, and only a flat netlist is traced")

    def instance(self):
        master = name_of(self.take())
        name = name_of(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.bits() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = (master, pins)


def trace(netlist, chain):
    # Walk back from scan_out through buffers, inverters and scan flops to scan_in. Returns the stages
    # from scan_in on, the inversion and an empty string, or the reason the chain is broken.
    net = f"scan_out[{chain}]"
    stages = []
    inverted = 0
    for _ in range(4 * len(netlist.cells) + 8):
        if net in netlist.assigned:
            net = netlist.assigned[net]
            continue
        if net == f"scan_in[{chain}]":
            return stages[::-1], inverted, "" if stages else "no scan flop between the ports"
        if net in netlist.inputs:
            return stages[::-1], inverted, f"reaches the input {net}"
        if net not in netlist.driver:
            return stages[::-1], inverted, f"reaches {net}, which nothing drives"
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if re.match(r"(BUF|HB\d)", master) and len(pins.get("A", [])) == 1:
            net = pins["A"][0]
        elif re.match(r"(CK)?INV", master) and len(pins.get("A", [])) == 1:
            inverted ^= 1
            net = pins["A"][0]
        elif "SI" in pins and len(pins["SI"]) == 1:
            stages.append(name)
            inverted ^= pin.startswith("QN")
            net = pins["SI"][0]
        else:
            return stages[::-1], inverted, f"reaches pin {pin} of {name} ({master})"
    return stages[::-1], inverted, "loops"


def clock_port(netlist, flop):
    net = netlist.cells[flop][1].get("CLK", [""])[0]
    for _ in range(64):
        if net in netlist.assigned:
            net = netlist.assigned[net]
            continue
        if net in netlist.inputs:
            return net
        if net not in netlist.driver:
            return "none"
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        following = "CLK" if master.startswith("ICG") else "A"
        if len(pins.get(following, [])) != 1:
            return f"{name} ({master})"
        net = pins[following][0]
    return "none"


# INPUTS
if len(sys.argv) != 2:
    fail("usage: scripts/scan_shift.py LAYOUT.def|NETLIST.v")
layout = Path(sys.argv[1]).resolve()
if not layout.is_file():
    fail(f"{sys.argv[1]} not found", "scan_shift   no stitched layout to shift through")
label = layout.parent.name if layout.stem == "nmb" else layout.stem
run = BUILD / "scan_shift" / label
run.mkdir(parents=True, exist_ok=True)

# A DEF is written out as a netlist first.
if layout.suffix == ".def":
    netlist_path = run / "netlist.v"
    netlist_path.unlink(missing_ok=True)
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", *sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")),
            PLATFORM / "lef" / "fakeram_256x128.lef", PLATFORM / "lef" / "fakeram7_256x32.lef",
            ROOT / "views" / "droop_thermal_sensor.lef"]
    script = run / "netlist.tcl"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs) + f"read_def {layout}\nwrite_verilog {netlist_path}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], cwd=run,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (run / "netlist.log").write_text(result.stdout)
    if result.returncode != 0 or not netlist_path.is_file():
        fail(f"no netlist written from {sys.argv[1]}, see {(run / 'netlist.log').relative_to(ROOT)}")
else:
    netlist_path = layout

library = cell_library()
outputs = output_pins([library] + [ROOT / "views" / name for name in MODELS])
netlist = Netlist(netlist_path)
for name, (master, pins) in netlist.cells.items():
    if master not in outputs:
        fail(f"no model for {master} ({name})")
    for pin in outputs[master] & pins.keys():
        for bit in pins[pin]:
            netlist.driver[bit] = (name, pin)

# CHAINS
plusargs = []
broken = []
stitched = 0
on_chains = set()
for chain in range(CHAINS):
    stages, inverted, problem = trace(netlist, chain)
    clocks = sorted({clock_port(netlist, flop) for flop in stages})
    expected = "hclk" if chain in HCLK_CHAINS else "clk"
    print(f"chain {chain:2}  {len(stages):5} stages  {'inverting' if inverted else 'non-inverting':13}  "
          f"{' '.join(clocks) or '-'}  {problem}")
    if problem:
        broken.append(f"chain {chain} {problem} after {len(stages)} stages")
    elif clocks != [expected]:
        broken.append(f"chain {chain} is clocked by {' '.join(clocks)}, not {expected}")
    stitched += len(stages)
    on_chains.update(stages)
    plusargs += [f"+length{chain}={len(stages)}", f"+clock{chain}={int(expected == 'hclk')}", f"+invert{chain}={inverted}"]
scan_flops = sum(1 for master, pins in netlist.cells.values() if "SI" in pins)
print(f"{stitched} of {scan_flops} scan flops on the chains")
if broken:
    fail(f"the chains of {sys.argv[1]} are not whole: {'; '.join(broken[:4])}",
         f"scan_shift   {len(broken)} of {CHAINS} chains broken, first: {broken[0]}")

# FLOPS OFF THE CHAINS
# Only the spare pool's flops and the reset synchronizer's, which have no scan input, may stay off.
off_chains = sorted(name for name, (master, pins) in netlist.cells.items()
                    if ("SI" in pins or master.startswith(("DFF", "SDF"))) and name not in on_chains)
spares = [name for name in off_chains if re.fullmatch(SPARE_FLOP, name)]
synchronizer = [name for name in off_chains if name.startswith(RESET_SYNC) and "SI" not in netlist.cells[name][1]]
others = [name for name in off_chains if name not in spares and name not in synchronizer]
print(f"off the chains: {len(spares)} spare flops (spare pool)")
print(f"off the chains: {len(synchronizer)} reset synchronizer flops (no scan input)")
if others:
    fail(f"{len(others)} flops of {sys.argv[1]} are on no chain: {' '.join(others[:4])}",
         f"scan_shift   {len(others)} flops off the chains, first: {others[0]}")

# SIMULATION
source_list = run / "sources.f"
log = run / "sim.log"
sources = [TESTBENCH] + [ROOT / "views" / name for name in MODELS] + [netlist_path, library]
source_list.write_text("".join(f"{path}\n" for path in sources))
log.unlink(missing_ok=True)
command = ["make", "--no-print-directory", "-s", "-f", "tools/checks.mk", "check-sim",
           f"SIM_SOURCES={source_list}", "SIM_TOP=scan_shift_tb", f"SIM_LOG={log}", f"SIM_ARGS={' '.join(plusargs)}"]
try:
    status = subprocess.run(command, cwd=ROOT, timeout=SIM_SECONDS).returncode
except subprocess.TimeoutExpired:
    fail(f"the shift simulation took over {SIM_SECONDS} s", f"scan_shift   time-out after {SIM_SECONDS} s")

# RESULT
text = log.read_text(errors="replace") if log.is_file() else ""
for line in text.splitlines():
    if line.startswith(("mismatch ", "ERROR", "FATAL")) or "error:" in line or re.search(r" [1-9]\d* mismatches$", line):
        print(line)
summary = re.search(r"^scan_shift  (\d+) chains, (\d+) bits checked, (\d+) mismatches", text, re.M)
if not summary:
    fail(f"the shift simulation ended without its summary (exit {status}), see {log.relative_to(ROOT)}",
         "scan_shift   no result, the simulation did not finish")
chains, checked, mismatches = (int(value) for value in summary.groups())
if chains != CHAINS or mismatches or status != 0 or checked == 0:
    wrong = sorted({int(number) for number in re.findall(r"^mismatch  chain (\d+)", text, re.M)})
    fail(f"the chains of {sys.argv[1]} do not shift (exit {status})",
         f"scan_shift   {mismatches} of {checked} shifted bits wrong, chains {' '.join(map(str, wrong)) or '-'}")
print(f"PASS  every chain of {sys.argv[1]} shifts its stream through")
print(f"scan_shift   {CHAINS} chains, {stitched} stages, {checked} shifted bits, 0 wrong")
