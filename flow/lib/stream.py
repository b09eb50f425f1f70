import os
import re
import sys

import pya

stage = os.path.join(build_dir, "6_final")
views = [line.split() for line in open(stage + ".views")]
technology_file = [path for kind, path in views if kind == "technology"][0]
lefs = [path for kind, path in views if kind == "lef"]
cell_gds = [path for kind, path in views if kind == "gds"]

# the technology's LEF paths count from the DEF's folder, so every LEF is given by its full path here
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(stage + ".def", options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# the kit's srams are abstracts with no layout
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
missing = [name for name in empty if not re.match(r"fake(ram|regfile)", name)]
print("empty cells: %d, of them srams: %d" % (len(empty), len(empty) - len(missing)))
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

final.write(stage + ".gds")
print("wrote %s.gds" % stage)
