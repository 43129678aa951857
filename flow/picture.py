import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sensor_lef = os.environ.get("SENSOR_LEF", project + "/views/droop_thermal_sensor.lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# The macros name a foreign cell that no layout provides, so their LEF geometry is drawn instead.
lefdef.macro_resolution_mode = 1
lefdef.lef_files = (
    [platform + "/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [platform + "/lef/fakeram_256x128.lef", platform + "/lef/fakeram7_256x32.lef", sensor_lef]
)
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef
placed = pya.Layout()
placed.read(os.environ["PLACED_DEF"], options)
top = placed.top_cell()

# CELLS OF AN ECO'S START
# With ECO_START (one instance name a line) every standard cell that the start lacks is drawn on a
# layer of its own, and PICTURE_ZOOM gets a view of those cells.
start = None
if os.environ.get("ECO_START"):
    with open(os.environ["ECO_START"]) as stream:
        start = {line.strip().replace("\\", "") for line in stream if line.strip()}
    if not start:
        raise SystemExit("picture: the list of start cells is empty")

# USED SPARES
# With USED_SPARES (a metal-only ECO's table) the spares that it takes are drawn like an ECO's new
# cells, and PICTURE_ZOOM gets a view of them.
used = set()
if os.environ.get("USED_SPARES"):
    with open(os.environ["USED_SPARES"]) as stream:
        used = {line.split("\t")[0] for line in stream if line.startswith("spare_")}
    if not used:
        raise SystemExit("picture: the table names no spare")

# SUMMARY LAYOUT
# The picture is drawn from boxes, one layer each for cells, SRAMs, the sensor, its halo and the
# M8 and M9 straps, because the full cell views hide the floorplan under pin shapes.
summary = pya.Layout()
summary.dbu = placed.dbu
canvas = summary.create_cell("placed")
layers = {name: summary.layer(index, 0, name) for index, name in
          enumerate(["die", "cells", "srams", "sensor", "halo", "M8", "M9", "eco", "spares"], start=1)}

canvas.shapes(layers["die"]).insert(top.bbox())
eco_area = pya.Box()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        layer = "srams"
    elif name.startswith("droop_thermal_sensor"):
        layer = "sensor"
    elif str(instance.property("name") or "") in used:
        canvas.shapes(layers["eco"]).insert(instance.bbox().enlarged(0, 1500))
        eco_area += instance.bbox()
        continue
    elif str(instance.property("name") or "").startswith("spare_"):
        # A cluster is one row high, so it is drawn 3 um taller to show at the picture's scale.
        canvas.shapes(layers["spares"]).insert(instance.bbox().enlarged(0, 1500))
        continue
    elif start is not None and "_ASAP7_75t_" in name and not any(kind in name for kind in ("FILL", "TAP", "DECAP")) \
            and str(instance.property("name") or "").replace("\\", "") not in start:
        layer = "eco"
        eco_area += instance.bbox()
    else:
        layer = "cells"
    canvas.shapes(layers[layer]).insert(instance.bbox())

for info_index in placed.layer_indexes():
    info = placed.get_info(info_index)
    if info.name == "PLACEMENT_BLK":
        canvas.shapes(layers["halo"]).insert(top.shapes(info_index))
    elif info.name in ("M8", "M9"):
        for shape in top.shapes(info_index).each():
            if shape.bbox().width() > 1000 and shape.bbox().height() > 1000:
                canvas.shapes(layers[info.name]).insert(shape.bbox())

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
view.show_layout(summary, False)
style = {"die": (0x808080, 1, False), "cells": (0xc8c8c8, 0, False), "srams": (0x3070b0, 0, False),
         "sensor": (0xe04040, 0, False), "halo": (0xe04040, 1, True), "M8": (0x50c050, 1, True),
         "M9": (0xe0a030, 1, True), "eco": (0xffe020, 0, False),
         "spares": (0xff40ff, 0, False)}
node = view.begin_layers()
while not node.at_end():
    name = node.current().source.split()[0]
    properties = node.current().dup()
    for key, (color, dither, transparent) in style.items():
        if name.startswith(key):
            properties.fill_color = color
            properties.frame_color = color
            properties.dither_pattern = dither
            properties.transparent = transparent
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 2400, 1240)
if start is not None or used:
    if eco_area.empty():
        raise SystemExit("picture: no cell of the layout is missing from the start, and no used spare was found")
    # The zoom keeps 20 um around the cells but stays inside the die. It is widened toward 4:3
    # within the die, moved off the die's edges, and the picture takes the box's own aspect.
    die = top.bbox()
    zoom = eco_area.enlarged(20000, 20000) & die
    width = max(zoom.width(), min(die.width(), zoom.height() * 4 // 3))
    height = max(zoom.height(), min(die.height(), width * 3 // 4))
    picture_width = 1600
    picture_height = int(picture_width * height / width)
    height = width * picture_height // picture_width
    left = min(max(zoom.center().x - width // 2, die.left), die.right - width)
    bottom = min(max(zoom.center().y - height // 2, die.bottom), die.top - height)
    zoom = pya.Box(left, bottom, left + width, bottom + height)
    print(f"picture: zoom {zoom.left * placed.dbu:.2f} to {zoom.right * placed.dbu:.2f} um by "
          f"{zoom.bottom * placed.dbu:.2f} to {zoom.top * placed.dbu:.2f} um, {picture_width} x {picture_height}")
    view.save_image_with_options(os.environ["PICTURE_ZOOM"], picture_width, picture_height, 0, 0, 0,
                                 pya.DBox(zoom) * placed.dbu, False)
