# GDS of the routed block
#
# Usage: $PYTHON_EXE flow/gds.py DEF GDS TECH_LEF

import os
import sys

import klayout.db as db

definition, output, tech_lef = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Take the layer map from the kit's technology
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Name every LEF by its full path
# The technology's own paths count from the DEF's folder, and a DEF read from
# elsewhere would lose its vias with only a warning.
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L")]
macro_lefs = [os.path.join(platform, "lef", f"{name}.lef")
              for name in ("fakeram7_64x28", "fakeram_256x64", "fakeram7_128x64")]
config.lef_files = [os.path.abspath(tech_lef)] + cell_lefs + macro_lefs
config.read_lef_with_def = False

# Take cell views from the kit's GDS
# The SRAMs have no drawn view, so they keep their LEF pins and obstructions.
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L")]
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
print(f"gds: read {definition}, top cell {top.name}, {layout.cells()} cells")

# Refuse any shape on M8, M9, V7 or V8
removed = {75: "V7", 80: "M8", 85: "V8", 90: "M9"}
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in removed:
        continue
    count = sum(1 for _ in top.begin_shapes_rec(index))
    if count:
        print(f"gds: {count} shapes on {removed[info.layer]} ({info})")
        found += count
if found:
    sys.exit(f"gds: {found} shapes above M7")

# Report cells without a drawn view
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty:
    print(f"gds: {len(empty)} cells without shapes: {' '.join(empty[:10])}")

layout.write(output)
print(f"gds: wrote {output}, no shape on M8, M9, V7 or V8")
