"""Self-test of the wire end repair in def_paths.py, on tests/cases/stream/short_end.def (see its README).

Run with klayout -zz -r, with -rd tech_file (the kit's .lyt), -rd lef_file (the technology LEF) and -rd def_file.
Exits non-zero unless the plain DEF read misses both extensions and the repaired read holds them exactly.
"""

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_paths import split_joined_paths  # noqa: E402

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [lef_file]

# The metal that the database holds for each wire, in um: (x0, y0, x1, y1).
EXPECTED = {
    "short_end": (0.991, 1.008, 1.438, 1.026),
    "short_begin": (2.591, 1.224, 3.038, 1.242),
}


def wire_regions(split):
    layout = pya.Layout()
    layout.read(def_file, options)
    cell = layout.top_cell()
    if split:
        replaced = split_joined_paths(layout, cell)
        if len(replaced) != 2:
            raise RuntimeError("expected 2 joined paths, found %d" % len(replaced))
    metal2 = layout.find_layer(20, 0)
    regions = {}
    for shape in cell.shapes(metal2).each():
        regions.setdefault(shape.property(1), pya.Region()).insert(shape.polygon)
    return layout.dbu, regions


def matches(dbu, regions):
    """Names of the wires whose metal equals the expected box exactly."""
    good = []
    for net, (x0, y0, x1, y1) in EXPECTED.items():
        expected = pya.Region(pya.DBox(x0, y0, x1, y1).to_itype(dbu))
        if net in regions and (regions[net].merged() ^ expected).is_empty():
            good.append(net)
    return good


failures = []
plain = matches(*wire_regions(split=False))
if plain:
    failures.append("the plain read already holds the extension of %s, so the case shows nothing" % " ".join(plain))
repaired = matches(*wire_regions(split=True))
if sorted(repaired) != sorted(EXPECTED):
    failures.append("the repaired read misses the metal of %s" % " ".join(sorted(set(EXPECTED) - set(repaired))))
if failures:
    for line in failures:
        print("stream-selftest: FAIL " + line)
    sys.exit(1)
print("stream-selftest: PASS the plain read loses both extensions and the repaired read holds exactly the database's metal")
