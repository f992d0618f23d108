# GDS of the routed block: the DEF's wires and vias with the library cells' own layouts, through the platform's
# KLayout layer map. make runs it as: klayout -zz -r flow/stream_gds.py -rd platform=DIR -rd def_file=IN.def
#   -rd gds_file=OUT.gds -rd top=NAME -rd lef_files="..." -rd cell_gds="..." -rd allow_empty=REGEX

import re
import sys

import pya

settings = {name: globals()[name] for name in
            ("platform", "def_file", "gds_file", "top", "lef_files", "cell_gds", "allow_empty")}
platform = settings["platform"]

# Layer map and DEF reader settings from the platform's technology file. The LEF files are named with their full
# paths, since the technology file counts its own from the DEF's folder and vias would go missing.
# KLayout ends with status 0 after sys.exit with a message, so a failure prints its reason and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/{name}" for name in settings["lef_files"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.cell(settings["top"])
if top is None:
    fail(f"no cell {settings['top']} in {settings['def_file']}")

# Library cells drop their LEF abstracts and take their GDS layouts; the DEF's vias stay as drawn.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in settings["cell_gds"].split():
    layout.read(f"{platform}/gds/{name}")

# The SRAMs have no layout and stand in the GDS as black boxes; any other empty cell is an error.
allowed = re.compile(settings["allow_empty"])
placed = {layout.cell(index).name for index in top.each_child_cell()}
empty = sorted(name for name in placed
               if layout.cell(name).is_empty() and not name.startswith("VIA") and not allowed.match(name))
if empty:
    fail(f"cells without a layout: {' '.join(empty)}")

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(settings["top"]).copy_tree(top)

# Nothing may be drawn above M7: V7, M8, V8, M9 and V9 in the platform's map
above = []
for index in streamed.layer_indexes():
    info = streamed.get_info(index)
    if info.layer in (75, 80, 85, 90, 95) and not streamed.top_cell().begin_shapes_rec(index).at_end():
        above.append(f"{info.layer}/{info.datatype}")
if above:
    fail(f"shapes above M7 on layers {' '.join(above)}")

streamed.write(settings["gds_file"])
print(f"wrote {settings['gds_file']}: {len(placed)} kinds of cell placed in {settings['top']}")
