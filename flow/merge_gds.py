# GDS of the routed design: the DEF's wires and the cells' and macros' own layouts
# Run by KLayout: klayout -zz -rd def_path=DEF -rd gds_path=OUT -rd tech=LYT -rd map=MAP -rd lefs="..." -rd layouts="..." -r merge_gds.py

import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.macro_layout_files = layouts.split()
# Cells come from their GDS, never from the abstracts in the LEF files.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)

# A cell left without a layout would leave a hole in the stream. The SRAMs' bit-cell kit has a few empty
# placeholder cells, which are allowed.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and not allowed_empty.match(cell.name)]
if missing:
    raise RuntimeError("no layout for cells: " + " ".join(sorted(missing)[:20]))

layout.write(gds_path)
print("merged GDS: %s, top cell %s, %d cells" % (gds_path, layout.top_cell().name, layout.cells()))
