import os
import sys

import pya

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from def_paths import split_joined_paths  # noqa: E402

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# KLayout resolves a relative LEF path against the DEF's folder and only warns when it finds nothing there, so
# the DEF would lose its vias or the partition. Every LEF must be given by an absolute path.
for path in lef_files.split():
    if not os.path.isabs(path) or not os.path.isfile(path):
        raise RuntimeError("LEF %s is missing or not an absolute path" % path)
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# WIRE ENDS
# Joined paths are put back as segments, so that the GDS holds every extension that the database holds.
for layer, net, path in split_joined_paths(layout, layout.cell(top)):
    print("stream: joined path on %s of net %s split into segments: %s" % (layer, net, path))

# PARTITION
# The partition's own GDS fills its abstract. It carries its copies of the kit's cells, which the kit's GDS
# then overwrites, so that no cell holds its shapes twice.
if partition_gds:
    layout.read(partition_gds)
    if layout.cell(partition).is_empty():
        raise RuntimeError("%s has no cell %s" % (partition_gds, partition))
    print("stream: %s taken from %s" % (partition, partition_gds))
else:
    print("stream: WARNING no partition GDS, %s stays an empty abstract and this GDS cannot pass the decks" % partition)

# KIT CELLS
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, kit_options)

# The fakerams have no layout in the kit, and the partition may be absent.
allowed = ("fakeram",) if partition_gds else ("fakeram", partition)
missing = []
for index in layout.cell(top).called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(allowed):
        missing.append(cell.name)
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)))

# OUTPUT
# Only the top cell and what it calls are written, so the kit's unused cells stay out.
layout.cell(top).write(gds_file)
print("stream: %s written with %d cells" % (gds_file, len(layout.cell(top).called_cells())))
