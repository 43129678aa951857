#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("start", help="GDS of the start layout")
parser.add_argument("final", help="GDS after the change")
parser.add_argument("--tech", help="KLayout technology file whose layer map names the layers")
arguments = parser.parse_args()

names = {}
if arguments.tech:
    try:
        text = open(arguments.tech).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {arguments.tech}: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"FAIL  no layer map in {arguments.tech}")

layouts = []
for path in (arguments.start, arguments.final):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"FAIL  {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)

# LAYERS
# Each layer is compared flat by XOR in deep mode, which keeps the cells' hierarchy, so that only
# the top's own wiring costs time.
store = db.DeepShapeStore()
keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
changed = []
print("layer  datatype  name        shapes_start  shapes_final  xor_polygons  xor_area_um2")
for layer, datatype in keys:
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    count = difference.count()
    area = difference.area() * layouts[0].dbu ** 2
    if count:
        changed.append((layer, datatype))
    name = names.get((layer, datatype), "-")
    print(f"{layer:5d}  {datatype:8d}  {name:10s}  {regions[0].count():12d}  {regions[1].count():12d}  {count:12d}  {area:12.4f}")

print(f"layers that differ: {', '.join(names.get(key, '%d/%d' % key) for key in changed) or 'none'}")
