# Top stream to GDS

import os

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
print("stream: reading", design)

# Load the kit's technology with every LEF by its full path
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("R", "L", "SL"):
    lef_files.append(os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
lef_files.append(lane_lef)
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

# Take the cells from the kit's layouts and the lanes from the lane's stream
# Without a lane stream the lanes stay empty cells of their outline, and the run says so.
cell_layouts = []
for vt in ("R", "L", "SL"):
    cell_layout = pya.Layout()
    cell_layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cell_layout)
if os.path.exists(lane_gds):
    lane_layout = pya.Layout()
    lane_layout.read(lane_gds)
    cell_layouts.append(lane_layout)
else:
    print("stream: no lane layout at", lane_gds)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 0

# Read the design and write the stream
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name)
print("stream: top", top.name, "cells", layout.cells(), "empty", empty)
layout.write(out)
print("stream: wrote", out)
