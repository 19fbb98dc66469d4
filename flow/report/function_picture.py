import os
import re
from collections import deque

import odb
import klayout.db as kdb
import klayout.lay as klay

database_file = os.environ["PICTURE_DB"]
picture_file = os.environ["PICTURE_PNG"]
picture_width = int(os.environ.get("PICTURE_WIDTH", "600"))

# UNITS
# Instance name patterns of each unit, in legend order. Registers that synthesis named after a
# port of dgr_top (op_desc_data, tile_row_data) belong to the unit that drives that port.
units = [
    ("visibility queue", 0xe6550d, r"u_vis_queue\.|vis_ready\$"),
    ("load port, plane write", 0xfdae6b, r"u_load_port\.|u_fetch\.u_write\.|plane_write_|load_credit\$|load_ready\$"),
    ("kernel lookup", 0x756bb1, r"u_kernel_lookup\.|desc_"),
    ("kernel SRAMs", 0x3f007d, None),
    ("plane SRAMs", 0x08519c, None),
    ("plane banks", 0x6baed6, r"u_fetch\.bank"),
    ("fetch controller", 0xc51b7d, r"u_fetch\.u_control\.|u_fetch\.(issue_mask|access_)"),
    ("tile selects, row buffers", 0x31a354, r"u_fetch\.tile|tile_row_"),
    ("dispatcher", 0x8c564b, r"u_dispatcher\.|op_desc_|fetch_(start|near|far|col|row)"),
    ("tiles", 0xfec44f, None),
    ("merger", 0xd62728, r"u_merger\.|res_(data|valid)|slot_release"),
    ("clock, scan enable, reset", 0xa0a0a0,
     r"clkbuf|clkload|clock_|macro_clock|scan_en_tree|u_reset_sync|g_tile_reset|_rst_n\$"),
]
macro_units = {"fakeram_256x128": "kernel SRAMs", "fakeram7_64x256": "plane SRAMs", "dgr_tile": "tiles"}
trees = "clock, scan enable, reset"
unit_patterns = [(name, re.compile(pattern)) for name, _, pattern in units if pattern]


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, pattern in unit_patterns:
        if pattern.match(plain):
            return unit
    return None


# LOAD
db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
die = block.getDieArea()
microns = block.getDbUnitsPerMicron()

cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# NAMED CELLS
unit = {}
for inst in cells:
    found = unit_of(inst.getName())
    if found:
        unit[inst.getName()] = found

# A unit whose pattern names no cell would drop out of the picture without a trace
for name, _, pattern in units:
    if pattern and name not in unit.values():
        raise SystemExit(f"function picture: no cell of {name} matches {pattern}")

# UNNAMED CELLS
# Synthesis and repair leave most gates and buffers without their unit in the name. Each takes the
# unit of the nearest named cell over signal nets. The clock, scan enable and reset trees reach
# every unit, so they do not pass their unit on.
def neighbours(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            found = other.getInst()
            if found.getMaster().getType() == "CORE":
                yield found


queue = deque(inst for inst in cells if unit.get(inst.getName(), trees) != trees)
while queue:
    inst = queue.popleft()
    for other in neighbours(inst):
        if other.getName() not in unit:
            unit[other.getName()] = unit[inst.getName()]
            queue.append(other)

unreached = sum(1 for inst in cells if inst.getName() not in unit)
print(f"{len(cells)} cells, {len(cells) - unreached} drawn by unit, {unreached} unreached")

# COUNTS
# Cells by unit, with the registers and the cells that placement, the trees and repair added, which
# carry the flow's own name prefixes
added_by_flow = re.compile(r"wire|hold|load_slew|rebuffer|clone|split|max_length|input\d|output\d|"
                           r"clkbuf|clkload|clock_|macro_clock|scan_en_tree")
counts = {name: [0, 0, 0] for name, _, _ in units}
for inst in cells:
    found = unit.get(inst.getName())
    if not found:
        continue
    counts[found][0] += 1
    if inst.getMaster().getName().startswith(("DFF", "SDF")):
        counts[found][1] += 1
    if added_by_flow.match(inst.getName()):
        counts[found][2] += 1
print(f"{'unit':28} {'cells':>8} {'registers':>10} {'added':>8}")
for name, (total, registers, added) in counts.items():
    if total:
        print(f"{name:28} {total:8} {registers:10} {added:8}")

# LAYOUT
# Only the cells and macros are drawn, so the M8 and M9 mesh hides nothing
layout = kdb.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell("dgr_top")
layers = {}
for number, (name, _, _) in enumerate(units):
    layers[name] = layout.layer(number + 1, 0)
frame_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)


def box(bbox):
    return kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())


for inst in macros:
    top.shapes(layers[macro_units[inst.getMaster().getName()]]).insert(box(inst.getBBox()))
for inst in cells:
    found = unit.get(inst.getName())
    if found:
        top.shapes(layers[found]).insert(box(inst.getBBox()))

die_box = box(die)
top.shapes(frame_layer).insert(kdb.Region(die_box) - kdb.Region(die_box.enlarged(-microns, -microns)))

# STREAMS
# An arrow at the middle of each stream's pins, pointing the way its data moves
text = kdb.TextGenerator.default_generator()
margin = 80 * microns
streams = [("VISIBILITIES", "vis_"), ("PLANE LOADS", "load_"), ("RESULTS", "res_")]
for label, prefix in streams:
    pins = [pin.getBBox() for bterm in block.getBTerms() if bterm.getName().startswith(prefix)
            for pin in bterm.getBPins()]
    y = sorted((pin.yMin() + pin.yMax()) // 2 for pin in pins)[len(pins) // 2]
    edge = die_box.left if pins[0].xMin() == die_box.left else die_box.right
    outside = edge - margin if edge == die_box.left else edge + margin
    start, end = (outside, edge) if edge == die_box.left else (edge, outside)
    head = end - (10 * microns if end > start else -10 * microns)
    shaft = 3 * microns // 2
    barb = 5 * microns
    arrow = kdb.Polygon([
        kdb.Point(start, y - shaft), kdb.Point(head, y - shaft), kdb.Point(head, y - barb), kdb.Point(end, y),
        kdb.Point(head, y + barb), kdb.Point(head, y + shaft), kdb.Point(start, y + shaft)])
    top.shapes(text_layer).insert(arrow)
    words = text.text(label, layout.dbu, 9.0)
    words = words.moved(min(start, end) + 3 * microns, y + 8 * microns)
    top.shapes(text_layer).insert(words)

# LEGEND
# Two columns below the die
swatch = 12 * microns
line = 20 * microns
rows = (len(units) + 1) // 2
column_width = (die_box.width() + 2 * margin) // 2
for number, (name, _, _) in enumerate(units):
    x = die_box.left - margin + (number // rows) * column_width
    y = die_box.bottom - 10 * microns - (number % rows + 1) * line
    top.shapes(layers[name]).insert(kdb.Box(x, y, x + swatch, y + swatch))
    label = text.text(name.upper(), layout.dbu, 9.0).moved(x + swatch + 5 * microns, y + microns)
    top.shapes(text_layer).insert(label)

# IMAGE
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(layers[name], colour) for name, colour, _ in units] + [(frame_layer, 0x000000), (text_layer, 0x000000)]
for layer, colour in styles:
    node = klay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
extent = top.bbox().enlarged(5 * microns, 5 * microns)
view.zoom_box(kdb.DBox(extent.left * layout.dbu, extent.bottom * layout.dbu, extent.right * layout.dbu, extent.top * layout.dbu))
picture_height = round(picture_width * extent.height() / extent.width())
view.save_image(picture_file, picture_width, picture_height)
print(f"wrote {picture_file}, {picture_width} x {picture_height}")
