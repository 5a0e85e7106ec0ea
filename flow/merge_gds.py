import os
import re

import pya

# The DEF is read with the platform's layer map and LEF files given by full path, since the
# technology file names its LEF relative to the DEF's folder and a DEF read from elsewhere would
# lose its vias. The cells then take their layout from the library GDS.
platform = os.environ["PLATFORM_DIR"]
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LIBRARY CELLS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

# The fakeram and fakeregfile macros have no drawn layout and stay as empty cells.
allowed_empty = re.compile(r"^fake")
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name)
]
if empty:
    raise SystemExit(f"cells without layout: {', '.join(sorted(empty)[:10])}")

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and cell.is_top():
        cell.prune_cell()

# Without time stamps the stream is the same at every build, so its digest can be matched.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
top.write(out, save_options)
print(f"wrote {out} with {layout.cells()} cells")
