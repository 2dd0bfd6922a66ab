import os
import re
import pya

platform = os.environ.get("PLATFORM_DIR") or os.environ["FLOW_HOME"] + "/platforms/asap7"
partition = globals().get("partition", "")
width = int(globals().get("width", "1600"))
threads = os.environ.get("THREADS", "4")

layout = pya.Layout()
layout.read(gds)
top = layout.top_cells()[0]


def empty_cells():
    return [layout.cell(index) for index in top.called_cells() if layout.cell(index).is_empty()]


def macro_lef(cell):
    return "%s/lef/%s.lef" % (platform, cell.name)


# a top that only references its partitions gets their layout merged here, in memory
if any(not os.path.exists(macro_lef(cell)) for cell in empty_cells()) and partition:
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(partition, merge)
    print("picture: merged %s" % partition)

# memories have no drawn layout in the kit, so their LEF size is drawn instead
macro_layer = layout.layer(pya.LayerInfo(235, 100, "MACRO"))
missing = []
for cell in empty_cells():
    if not os.path.exists(macro_lef(cell)):
        missing.append(cell.name)
        continue
    extent = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(macro_lef(cell)).read(), re.M)
    cell.shapes(macro_layer).insert(pya.DBox(0, 0, float(extent.group(1)), float(extent.group(2))))

if missing:
    print("picture: cells without layout: %s" % " ".join(sorted(missing)[:10]))
    raise SystemExit(1)

# names of the blocks and memories placed in the top
outline_layer = layout.find_layer(235, 0)
label_layer = layout.layer(pya.LayerInfo(235, 101, "LABEL"))
backing_layer = layout.layer(pya.LayerInfo(235, 102, "BACKING"))
box = top.dbbox()
margin = 0.01 * max(box.width(), box.height())
box = box.enlarged(margin, margin)
pixels_per_micron = width / box.width()
blocks = []
for instance in top.each_inst():
    cell = instance.cell
    if cell.shapes(macro_layer).is_empty() and (outline_layer is None or cell.shapes(outline_layer).is_empty()):
        continue
    name = layout.properties(instance.prop_id)[0][1] if instance.prop_id else cell.name
    blocks.append("%s (%s)" % (name, cell.name))
    area = instance.dbbox()
    tall = area.height() > 1.5 * area.width()
    length, across = (area.height(), area.width()) if tall else (area.width(), area.height())

    # stick font characters advance about 0.8 of the text size, and their baseline sits just above the anchor
    size = min(0.6 * length / (0.8 * len(name)), 0.3 * across, 28 / pixels_per_micron)
    if size * pixels_per_micron < 9:
        continue
    place = pya.DTrans(pya.DTrans.R90 if tall else pya.DTrans.R0, pya.DVector(area.center()))
    text = pya.DText(name, place * pya.DTrans(pya.DVector(0, -0.3 * size)), size, -1)
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignBottom
    top.shapes(label_layer).insert(text)
    half_length = 0.4 * size * len(name) + 0.5 * size
    top.shapes(backing_layer).insert(place * pya.DBox(-half_length, -0.8 * size, half_length, 0.8 * size))

print("picture: %s with %s" % (top.name, ", ".join(blocks)))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("drawing-workers", threads)
view.show_layout(layout, False)
view.load_layer_props(platform + "/KLayout/asap7.lyp")
view.max_hier()

# metals in colour over a dark background, everything below the first metal hidden
metals = {19: 0x3b6cff, 20: 0xff4040, 30: 0x30d030, 40: 0xffa020, 50: 0xc060ff,
          60: 0x20d0d0, 70: 0xb05080, 80: 0x6060a0, 90: 0x909040}

# the grid layers above M6 cover most of the top, so they are drawn as outlines to let the routing show
grid_layers = (70, 80, 90)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    number, datatype = properties.source_layer, properties.source_datatype
    properties.visible = (number in metals and datatype == 0) or (number, datatype) == (235, 0)
    if number in metals:
        properties.fill_color = properties.frame_color = metals[number]
        properties.dither_pattern = 1 if number in grid_layers else 0
    elif (number, datatype) == (235, 0):
        properties.frame_color = 0xffe040
        properties.dither_pattern = 1
        properties.width = 3
    view.set_layer_properties(layer, properties)
    layer.next()


def add_layer(position, source, color, pattern, line_width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(position, properties)


# macro fill under the routing, macro frames and names over it
add_layer(view.begin_layers(), "235/100@1", 0x505060, 0)
add_layer(view.end_layers(), "235/100@1", 0xffffff, 1, 2)
add_layer(view.end_layers(), "235/102@1", 0x000000, 0)
add_layer(view.end_layers(), "235/101@1", 0xffffff, 1, 2)

height = int(round(width * box.height() / box.width()))
view.save_image_with_options(out, width, height, 0, 2, 0, box, False)
print("picture: wrote %s (%d x %d)" % (out, width, height))
