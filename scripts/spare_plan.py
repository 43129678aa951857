#!/usr/bin/env python3
"""Write the spare-cell pool's plan (flow/spare_pool.tsv) from the rows and registers of a placed DEF.

The rules are the specification's (section Spare cells): one column of clusters in every row
region up to 30 um wide and two in a wider one, at a quarter and three quarters of its width; six
clusters a column, at the centres of six equal bands of the rows' height; each cluster one row of
abutting cells in the order of MIX, centred on its column, on the row nearest the band's centre
that holds the whole cluster clear of every fixed cell. Positions are on the site grid. A
cluster's flop is clocked by hclk where it is needed to bring every hclk register within the
reach of an hclk spare, the cluster that reaches most of the registers left first, and by clk
otherwise.

    spare_plan.py PLACED.def OUT.tsv
"""
import os
import re
import sys

# CLUSTER
# Slot name and master of every cell of a cluster, west to east. The tie sits at the middle of
# the cluster's length, so that no tied input is more than 2.6 um from it.
MIX = [
    ("inv0", "INVx2_ASAP7_75t_R"),
    ("inv1", "INVx2_ASAP7_75t_R"),
    ("nand0", "NAND2x1_ASAP7_75t_R"),
    ("nand1", "NAND2x1_ASAP7_75t_R"),
    ("nor0", "NOR2x1_ASAP7_75t_R"),
    ("aoi0", "AOI22x1_ASAP7_75t_R"),
    ("oai0", "OAI21x1_ASAP7_75t_R"),
    ("tie", "TIELOx1_ASAP7_75t_R"),
    ("ao0", "AO22x1_ASAP7_75t_R"),
    ("xnor0", "XNOR2x1_ASAP7_75t_R"),
    ("flop0", "SDFHx1_ASAP7_75t_R"),
]
CLUSTERS_PER_COLUMN = 6
WIDE_REGION_UM = 30.0
REACH_UM = 27.0

if len(sys.argv) != 3:
    sys.exit("usage: spare_plan.py FLOORPLAN.def OUT.tsv")
layout, out = sys.argv[1:]
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("spare_plan: FLOW_HOME is not set")
lef = os.path.join(flow_home, "platforms", "asap7", "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
widths = {}
master = None
for line in open(lef):
    match = re.match(r"MACRO (\S+)", line)
    if match:
        master = match.group(1)
    match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line)
    if match and master:
        widths[master] = float(match.group(1))
missing = sorted({cell for _, cell in MIX} - widths.keys())
if missing:
    sys.exit(f"spare_plan: no size in {lef} for {' '.join(missing)}")

text = open(layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# ROWS
rows = []
for name, site, x, y, orient, count, step in re.findall(
        r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
    rows.append((int(x), int(y), orient, int(x) + int(count) * int(step), int(step)))
if not rows:
    sys.exit(f"spare_plan: no rows in {layout}")
site = rows[0][4]
row_height = min(b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:])
                 if b[1] > a[1])

# FIXED CELLS
# Taps, edge cells and macros with their halos are in place before the spares, which must not
# overlap them.
sizes = {}
for path in [lef] + [os.path.join(flow_home, "platforms", "asap7", "lef", name)
                     for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]:
    master = None
    for line in open(path):
        match = re.match(r"MACRO (\S+)", line)
        if match:
            master = match.group(1)
        match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line)
        if match and master:
            sizes[master] = (float(match.group(1)), float(match.group(2)))
fixed = []
for master, x, y in re.findall(r"^\s+- \S+ (\S+) .*?\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M):
    if master in sizes:
        w, h = sizes[master]
        fixed.append((int(x), int(y), int(x) + round(w * units), int(y) + round(h * units)))

# REGISTERS BY CLOCK
# A register's clock pin is followed up through clock gates and buffers to a clock port.
masters = dict(re.findall(r"^\s+- (\S+) (\S+) ", text[text.index("\nCOMPONENTS"):], re.M))
nets = {}
driver = {}
for statement in text[text.index("\nNETS"):].split(";"):
    header = re.match(r"\s*- (\S+)", statement)
    if not header:
        continue
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
        nets[(instance, pin)] = header.group(1)
        if pin in ("GCLK", "Y") or instance == "PIN":
            driver.setdefault(header.group(1), (instance, pin))


def clock_of(net):
    for _ in range(32):
        instance, pin = driver.get(net, (None, None))
        if instance == "PIN":
            return pin
        if instance is None:
            return None
        net = nets.get((instance, "CLK" if pin == "GCLK" else "A"))
    return None


places = {name: (int(x), int(y)) for name, x, y in
          re.findall(r"^\s+- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
hclk_registers = [places[name] for name, master in masters.items()
                  if master.startswith(("SDF", "DFF")) and name in places and clock_of(nets.get((name, "CLK"))) == "hclk"]
if not hclk_registers:
    sys.exit(f"spare_plan: no register on hclk found in {layout}")

# REGIONS
# Rows that start at the same x form one region between macro columns or the core's edges.
regions = {}
for x, y, orient, end, _ in rows:
    regions.setdefault((x, end), []).append((y, orient))
cluster_width = sum(round(widths[cell] * units) for _, cell in MIX)

placed_clusters = []
number = 0
for (lx, ux), region_rows in sorted(regions.items()):
    region_rows.sort()
    low = region_rows[0][0]
    high = region_rows[-1][0] + row_height
    width = (ux - lx) / units
    centres = [lx + (ux - lx) / 4, lx + 3 * (ux - lx) / 4] if width > WIDE_REGION_UM else [lx + (ux - lx) / 2]
    for centre in centres:
        start = lx + round((centre - cluster_width / 2 - lx) / site) * site
        end = start + cluster_width
        for band in range(CLUSTERS_PER_COLUMN):
            target = low + (band + 0.5) * (high - low) / CLUSTERS_PER_COLUMN
            choice = None
            for y, orient in sorted(region_rows, key=lambda row: (abs(row[0] + row_height / 2 - target), row[0])):
                clear = all(end <= fx0 or start >= fx1 or y + row_height <= fy0 or y >= fy1
                            for fx0, fy0, fx1, fy1 in fixed)
                if clear:
                    choice = (y, orient)
                    break
            if choice is None:
                sys.exit(f"spare_plan: no clear row for a cluster at x {centre / units:.3f} um")
            y, orient = choice
            placed_clusters.append((f"c{number:02d}", start, y, orient))
            number += 1

# FLOP CLOCKS
reach = REACH_UM * units
half_height = row_height / 2
uncovered = set(range(len(hclk_registers)))
hclk_clusters = set()
while uncovered:
    best, covered = None, set()
    for cluster, start, y, _ in placed_clusters:
        centre = (start + cluster_width / 2, y + half_height)
        near = {index for index in uncovered
                if abs(hclk_registers[index][0] - centre[0]) + abs(hclk_registers[index][1] - centre[1]) <= reach}
        if len(near) > len(covered):
            best, covered = cluster, near
    if best is None:
        sys.exit(f"spare_plan: {len(uncovered)} hclk registers lie beyond the reach of every cluster")
    hclk_clusters.add(best)
    uncovered -= covered

lines = ["# SPARE-CELL POOL (specification, section Spare cells)",
         f"# Written by scripts/spare_plan.py from the rows and registers of {os.path.basename(layout)}; make spare-plan writes it again.",
         "# cluster\tinstance\tmaster\tx_um\ty_um\torient\tclock"]
for cluster, start, y, orient in placed_clusters:
    x = start
    for slot, cell in MIX:
        clock = ("hclk" if cluster in hclk_clusters else "clk") if cell.startswith(("SDF", "DFF")) else "-"
        lines.append(f"{cluster}\tspare_{cluster}_{slot}\t{cell}\t{x / units:.3f}\t{y / units:.3f}\t{orient}\t{clock}")
        x += round(widths[cell] * units)

with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spare_plan: {number} clusters of {len(MIX)} cells, {cluster_width / units:.3f} um each, flops of "
      f"{' '.join(sorted(hclk_clusters))} on hclk for {len(hclk_registers)} hclk registers, in {out}")
