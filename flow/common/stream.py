import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_paths import split_joined_paths  # noqa: E402

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology file names its LEF relative to the folder of the DEF, so a DEF read from anywhere else
# would lose its vias with only a warning. The full paths are given here instead.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# WIRE ENDS
# Joined paths are put back as segments, so that the GDS holds every extension that the database holds.
for layer, net, path in split_joined_paths(layout, layout.cell(top)):
    print("stream: joined path on %s of net %s split into segments: %s" % (layer, net, path))

# CELL LAYOUTS
# The cells read from LEF are emptied and filled from the kit's GDS, so that they stay instances.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# The fakerams have no layout in the kit and stay empty.
missing = []
for index in layout.cell(top).called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))

# OUTPUT
# Only the top cell and what it calls are written, so the kit's unused cells stay out.
layout.cell(top).write(gds_file)
print("stream: %s written with %d cells" % (gds_file, len(layout.cell(top).called_cells())))
