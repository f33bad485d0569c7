# Streams a routed DEF to GDS with the platform's layer map, with the cells
# taken from the kit's GDS libraries.
#
# klayout -zz -r flow/gds.py -rd in_def=IN.def -rd out_gds=OUT.gds -rd top=NAME
#     -rd tech=PLATFORM.lyt -rd lefs="A.lef B.lef" -rd cell_gds="C.gds D.gds"
#     -rd empty="REGEX"
#
# A component master that no library holds must match the empty pattern (the
# fake memories have a LEF and Liberty only), and is written as an empty cell.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()

cell_layouts = []
for path in cell_gds.split():
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(in_def, options)

drawn = set()
for cell_layout in cell_layouts:
    for cell in cell_layout.each_cell():
        drawn.add(cell.name)

masters = set()
with open(in_def) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])

allowed = re.compile(empty)
missing = sorted(name for name in masters if name not in drawn and not allowed.fullmatch(name))
if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

for name in masters:
    if name not in drawn:
        layout.cell(name).clear()
        print("empty: " + name)

layout.top_cell().name = top
layout.write(out_gds)
print("wrote " + out_gds)
