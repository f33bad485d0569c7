# Routed picture of a 1 GHz engine with its spare groups marked: the GDS is
# drawn with its metal dimmed, and each group's outline (from the DEF) on a
# layer of its own in a strong colour on top.
# klayout -zz -r flow/spare_image.py -rd gds=GDS -rd layout_def=DEF -rd png=PNG
import re

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marks = layout.layer(pya.LayerInfo(1000, 0, "spares"))

units = 1000.0
groups = {}
placed = re.compile(r"^\s*- (spare_([a-z]+\d+)_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
in_components = False
for line in open(layout_def):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = in_components and placed.match(line)
    if match:
        x, y = int(match.group(4)), int(match.group(5))
        box = groups.setdefault(match.group(2), [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
if not groups:
    raise RuntimeError("no spare cells in the DEF")

# outlines a micron wider than the cells' origins, in database units
scale = layout.dbu * units
margin = int(1.0 / layout.dbu)
for x0, y0, x1, y1 in groups.values():
    top.shapes(marks).insert(pya.Box(int(x0 / scale) - margin, int(y0 / scale) - margin,
                                     int(x1 / scale) + 2 * margin, int(y1 / scale) + 2 * margin))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    if properties.source_layer == 1000:
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
    else:
        properties.fill_color = 0x404040
        properties.frame_color = 0x505050
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1280)
print(f"{len(groups)} spare groups marked")
