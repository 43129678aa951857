import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sensor_lef = os.environ.get("SENSOR_LEF", project + "/views/droop_thermal_sensor.lef")

# CELLS OF THE START
with open(os.environ["ECO_START"]) as stream:
    start = {line.strip().replace("\\", "") for line in stream if line.strip()}
if not start:
    raise SystemExit("eco_picture: the list of start cells is empty")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_256x32.lef", sensor_lef]
)
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(os.environ["ECO_DEF"], options)
top = layout.top_cell()

# SUMMARY LAYOUT
# Boxes as in the floorplan picture, with the ECO's cells on a layer of their own.
summary = pya.Layout()
summary.dbu = layout.dbu
canvas = summary.create_cell("eco")
layers = {name: summary.layer(index, 0, name) for index, name in
          enumerate(["die", "cells", "srams", "sensor", "eco"], start=1)}
canvas.shapes(layers["die"]).insert(top.bbox())
found = 0
area = pya.Box()
for instance in top.each_inst():
    name = instance.cell.name
    instance_name = str(instance.property("name") or "").replace("\\", "")
    if name.startswith(("FILLER", "TAPCELL", "DECAP")) or "FILL" in name or "TAP" in name:
        continue
    if "_ASAP7_75t_" not in name and not name.startswith(("fakeram", "droop_thermal_sensor")):
        continue
    if instance_name not in start and not name.startswith(("fakeram", "droop_thermal_sensor")):
        layer = "eco"
        found += 1
        area += instance.bbox()
    elif name.startswith("fakeram"):
        layer = "srams"
    elif name.startswith("droop_thermal_sensor"):
        layer = "sensor"
    else:
        layer = "cells"
    canvas.shapes(layers[layer]).insert(instance.bbox())
if not found:
    raise SystemExit("eco_picture: no cell of the layout is new")

# VIEWS
view = pya.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.show_layout(summary, False)
style = {"die": (0x808080, 1), "cells": (0x606060, 0), "srams": (0x3070b0, 0), "sensor": (0xe04040, 0),
         "eco": (0xffe020, 0)}
node = view.begin_layers()
while not node.at_end():
    name = node.current().source.split()[0]
    properties = node.current().dup()
    for key, (color, dither) in style.items():
        if name.startswith(key):
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = dither
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 2400, 1240)
margin = 20000
view.zoom_box(pya.DBox(area.enlarged(margin, margin)) * layout.dbu)
view.save_image(os.environ["PICTURE_ZOOM"], 1600, 1200)
print(f"eco_picture: {found} cells that the start lacks drawn, area {area.width() * layout.dbu:.1f} x {area.height() * layout.dbu:.1f} um")
