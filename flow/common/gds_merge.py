# Run as: klayout -zz -r gds_merge.py -rd in_def=IN.def -rd out_gds=OUT.gds -rd macros="NAME ..."
import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
macros = macros.split()  # noqa: F821 (given by -rd)

# READ THE DEF
# With the kit's layer map, on the technology LEF, the cells' LEFs and the
# macros' LEFs, all by absolute path: the LEF paths in the kit's .lyt count
# from the DEF's folder, and a GDS streamed without them loses its vias.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, "%s.lef" % name) for name in macros]
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.top_cell()

# CELLS FROM THE KIT
# Every cell that the DEF placed is emptied and filled again from the kit's
# GDS.  Vias stay as the DEF reader built them.  The macros have no layout
# in the kit, so they stay empty cells that keep their names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and cell.name not in macros:
        empty.append(cell.name)
if empty:
    sys.exit("gds_merge: no layout for %s" % ", ".join(sorted(empty)[:10]))

# A second top cell means a cell of the kit's GDS that the design never used.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_gds)  # noqa: F821
print("gds_merge: %s, %d cells, macros left empty: %s" % (out_gds, layout.cells(), " ".join(macros)))  # noqa: F821
