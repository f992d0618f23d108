# Picture of the routed block for the documents: supply straps, SRAMs and spare cells, with a metal change's
# spares marked when its edit report is given. make runs it as: klayout -zz -r flow/image.py -rd platform=DIR
#   -rd def_file=IN.def -rd report=EDIT.txt (or empty) -rd title=TEXT -rd png=OUT.png -rd lef_files="..."

import re
import sys

import pya


# KLayout ends with status 0 when sys.exit is given a message, so a failure is printed and ends with status 1.
def fail(message):
    print(f"image: {message}", file=sys.stderr)
    sys.exit(1)


platform = globals()["platform"]
def_file = globals()["def_file"]

# Cell outlines and supply wires only
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/{name}" for name in globals()["lef_files"].split()]
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_labels = False
config.produce_special_routing = True
config.produce_net_names = True
config.produce_inst_names = True
# The kit's LEF macros name their GDS as FOREIGN, and the reader leaves such macros empty unless told otherwise.
config.macro_resolution_mode = 1
# The reader settings are copies, so they must be put back.
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
block = layout.cell("txf")
if block is None:
    fail(f"no cell txf in {def_file}")
die = block.dbbox()
outline = layout.find_layer(pya.LayerInfo(235, 0))

# Cells by kind. Fillers, decaps and taps are left out, and so is each cluster's tie cell, which is no spare.
spare_name = re.compile(r"^spare_(c\d+_r\d+)_\w+$")
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL)")
srams = []
logic = []
spares = {}
clusters = {}
for inst in block.each_inst():
    master = inst.cell.name
    if master.startswith("VIA") or skipped.match(master):
        continue
    box = inst.dbbox(outline)
    name = inst.property(1) or ""
    match = spare_name.match(name)
    if master.startswith(("fakeram", "fakeregfile")):
        srams.append(box)
    elif match and not master.startswith("TIE"):
        spares[name] = box
        clusters[match.group(1)] = clusters.get(match.group(1), pya.DBox()) + box
    else:
        logic.append(box)
if not spares or not srams:
    fail(f"{len(spares)} spare cells and {len(srams)} SRAMs found in {def_file}")

# Spare cells that a metal change used, as its edit report names them
used = []
if globals().get("report"):
    with open(globals()["report"]) as handle:
        report = handle.read()
    counted = re.search(r"^spares used (\d+),", report, re.MULTILINE)
    if not counted:
        fail("the edit report has no line 'spares used N'")
    used = sorted(set(re.findall(r"\bspare_c\d+_r\d+_\w+", report)) & spares.keys())
    if len(used) != int(counted.group(1)) or not used:
        fail(f"the edit report counts {counted.group(1)} spares used, and {len(used)} of its names are spare cells")
used_clusters = sorted({spare_name.match(name).group(1) for name in used},
                       key=lambda cluster: (-clusters[cluster].center().y, clusters[cluster].center().x))

# Supply straps on M6 and M7 by net
straps = {}
for level, number in (("m6", 60), ("m7", 70)):
    shapes = block.begin_shapes_rec(layout.find_layer(pya.LayerInfo(number, 0)))
    while not shapes.at_end():
        net = shapes.shape().property(1)
        if net in ("VDD", "VSS"):
            straps.setdefault(f"{level}_{net.lower()}", []).append(shapes.shape().dpolygon.transformed(shapes.dtrans()))
        shapes.next()
missing = {"m6_vdd", "m6_vss", "m7_vdd", "m7_vss"} - straps.keys()
if missing:
    fail(f"no straps of {' '.join(sorted(missing))} in {def_file}")


def pitch(polygons, vertical):
    starts = sorted({round(polygon.bbox().left if vertical else polygon.bbox().bottom, 3) for polygon in polygons})
    steps = [round(b - a, 3) for a, b in zip(starts, starts[1:])]
    return max(set(steps), key=steps.count)

# Picture layers, bottom to top: name, fill, frame, frame width in pixels, hollow
picture = pya.Layout()
picture.dbu = layout.dbu
top = picture.create_cell("picture")
styles = [
    ("core", 0xfafaf7, 0xfafaf7, 1, False),
    ("m7_vdd", 0xf3c9c1, 0xf3c9c1, 1, False),
    ("m7_vss", 0xc5d1f2, 0xc5d1f2, 1, False),
    ("logic", 0xffffff, 0x9a9a92, 1, True),
    ("sram", 0x7b8794, 0x3f4852, 2, False),
    ("m6_vdd", 0xb3261e, 0xb3261e, 1, False),
    ("m6_vss", 0x1e3fb3, 0x1e3fb3, 1, False),
    ("spare", 0x35b866, 0x0d5c26, 2, False),
    ("used", 0xff9800, 0x000000, 2, False),
    ("cluster", 0x0d7a33, 0x0d7a33, 3, True),
    ("used_cluster", 0xe07000, 0xe07000, 4, True),
    ("frame", 0x202020, 0x202020, 2, True),
    ("text", 0x202020, 0x202020, 1, False),
]
layer = {name: picture.layer(index + 1, 0, name) for index, (name, *_) in enumerate(styles)}


def add(name, shape, transform=None):
    if transform is not None:
        shape = shape.transformed(transform)
    top.shapes(layer[name]).insert(shape)


def ring(box, width):
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    return pya.DPath(corners, width)


# Block at full width. Every cluster gets a ring a little larger than itself, so that it shows at this scale.
ring_margin = 2.6
add("core", die)
for name in ("m7_vdd", "m7_vss"):
    for polygon in straps[name]:
        add(name, polygon)
for box in srams:
    add("sram", box)
for name in ("m6_vdd", "m6_vss"):
    for polygon in straps[name]:
        add(name, polygon)
for name, box in spares.items():
    add("used" if name in used else "spare", box)
for cluster, box in clusters.items():
    add("used_cluster" if cluster in used_clusters else "cluster", ring(box.enlarged(ring_margin, ring_margin), 0.5))

# One inset per cluster that the change used, magnified in a row below the block, with the logic cells around it
side = 5.0
gap = 9.0
spacing = 8.0
inset_width = (die.width() - spacing * (len(used_clusters) - 1)) / len(used_clusters) if used_clusters else 0.0
scale = inset_width / side
text_height = 3.0
font = pya.TextGenerator.default_generator()


def write(text, x, y, height=text_height):
    glyphs = font.text(text.upper(), picture.dbu, height / font.dheight())
    glyphs.move(pya.Vector(round(x / picture.dbu), round(y / picture.dbu)))
    top.shapes(layer["text"]).insert(glyphs)


inset_top = die.bottom - gap if used_clusters else die.bottom
for position, cluster in enumerate(used_clusters):
    centre = clusters[cluster].center()
    area = pya.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
    left = die.left + position * (inset_width + spacing)
    shift = pya.DVector(left - area.left * scale, inset_top - inset_width - area.bottom * scale)
    place = pya.DCplxTrans(scale, 0.0, False, shift)
    clip = pya.Region(area.to_itype(picture.dbu))
    add("core", area, place)
    for name in ("m7_vdd", "m7_vss", "m6_vdd", "m6_vss"):
        for polygon in straps[name]:
            for piece in (pya.Region(polygon.to_itype(picture.dbu)) & clip).each():
                add(name, piece.to_dtype(picture.dbu), place)
    for name, boxes in (("logic", logic), ("sram", srams)):
        for box in boxes:
            if box.overlaps(area):
                add(name, box & area, place)
    for name, box in spares.items():
        if box.overlaps(area):
            add("used" if name in used else "spare", box & area, place)
    inset = area.transformed(place)
    add("frame", ring(inset, 0.3))
    tag = str(position + 1)
    marked = clusters[cluster].enlarged(ring_margin, ring_margin)
    write(tag, marked.left - 3.4, marked.top - text_height)
    count = sum(1 for name in used if name.startswith(f"spare_{cluster}_"))
    cells = sum(1 for name in spares if name.startswith(f"spare_{cluster}_"))
    write(f"{tag}  spare_{cluster}: {count} of {cells} cells used", inset.left, inset.bottom - text_height - 2.0)

# Legend in three columns below the insets
legend = [
    ("m7_vdd", f"M7 VDD strap, pitch {pitch(straps['m7_vdd'], True):g} um"),
    ("m7_vss", "M7 VSS strap"),
    ("m6_vdd", f"M6 VDD strap, pitch {pitch(straps['m6_vdd'], False):g} um"),
    ("m6_vss", "M6 VSS strap"),
    ("sram", f"SRAM ({len(srams)})"),
    ("logic", "Logic cell (insets only)"),
    ("spare", f"Spare cell, {len(clusters)} clusters of {len(spares) // len(clusters)}"),
]
if used:
    legend += [("used", f"Spare cell used by the change ({len(used)})"), ("used_cluster", "Cluster used by the change")]
else:
    legend = [item for item in legend if item[0] != "logic"]
rows = (len(legend) + 2) // 3
legend_top = inset_top - inset_width - text_height - 9.0
for position, (name, text) in enumerate(legend):
    x = die.left + (position // rows) * die.width() / 3
    y = legend_top - (position % rows) * 6.0 - text_height
    swatch = pya.DBox(x, y - 0.5, x + 9.0, y + text_height + 0.5)
    add(name, swatch)
    if name.startswith("m7") or name == "logic":
        add("frame", ring(swatch, 0.15))
    write(text, x + 12.0, y)
write(f"{globals()['title']} of {die.width():.3f} x {die.height():.3f} um, signal wiring not shown",
      die.left, legend_top - rows * 6.0 - text_height - 1.0)

# Drawing. The image is drawn at twice the documents' width and scaled down after.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("draw-cell-frames", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for index, (name, fill, frame, width, hollow) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

extent = top.dbbox().enlarged(3.0, 3.0)
width = 2400
height = round(width * extent.height() / extent.width())
view.save_image_with_options(globals()["png"], width, height, 0, 2, 0, extent, False)
print(f"wrote {globals()['png']}: {len(spares)} spare cells in {len(clusters)} clusters, {len(used)} of them used, "
      f"{len(srams)} SRAMs")
print(f"extent {extent.width():.3f} x {extent.height():.3f} um")
