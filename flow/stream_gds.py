# Streams the final DEF to GDS with the platform's layer map and the kit's cell layouts
import os
import re
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design, def_path, gds_path = sys.argv[1:4]

# The platform's .lyt names its technology LEF relative to the DEF's folder. We give the reader
# absolute paths instead, or the GDS loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram7_64x256.lef",
        "fakeram_256x128.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream_gds: no cell {design} in {def_path}")

# Cells take their layout from the kit's GDS, so the LEF views are emptied first. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds", "asap7sc7p5t_28_R_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# Only the design's own tree goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The fakeram macros have no layout and stay as empty cells. Any other empty cell is an error.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"stream_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors")

result.write(gds_path)
print(f"stream_gds: wrote {gds_path} with {result.cells()} cells")
