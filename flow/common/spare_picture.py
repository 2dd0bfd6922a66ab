import glob
import os
import re
import pya

platform = os.environ.get("PLATFORM_DIR") or os.environ["FLOW_HOME"] + "/platforms/asap7"
width = int(globals().get("width", "1200"))
lefs = globals().get("lefs", "").split()
crop = float(globals().get("height", "0"))

# cell sizes from the kit's and the blocks' abstracts
sizes = {}
for path in glob.glob(platform + "/lef/*.lef") + lefs:
    name = None
    for line in open(path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and name:
            sizes[name] = (float(match.group(1)), float(match.group(2)))
            name = None

# placed components of the DEF
text = open(deff).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {kind: layout.layer(pya.LayerInfo(number, 0, kind))
          for number, kind in enumerate(["die", "macro", "cell", "spare", "revision"], 1)}
top.shapes(layers["die"]).insert(pya.DBox(*die))
counts = {"spare": 0, "revision": 0}
for entry in components.split(";"):
    match = pattern.search(entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    if master not in sizes:
        raise SystemExit("picture: no size for %s" % master)
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    x, y = float(x) / units, float(y) / units
    if name.startswith("spare_"):
        kind = "spare"
    elif name.startswith("u_rev."):
        kind = "revision"
    elif w > 5 and h > 5:
        kind = "macro"
    else:
        kind = "cell"
    if kind in counts:
        counts[kind] += 1
    top.shapes(layers[kind]).insert(pya.DBox(x, y, x + w, y + h))
print("picture: %d spare cells, %d revision ties" % (counts["spare"], counts["revision"]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "spares"
styles = {"die": ("#000000", 1), "macro": ("#7f7f7f", 0), "cell": ("#d8d8d8", 0),
          "spare": ("#e00000", 0), "revision": ("#0050ff", 0)}
for number, kind in enumerate(["die", "macro", "cell", "spare", "revision"], 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    color, pattern_index = styles[kind]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern_index
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = pya.DBox(die[0], die[1], die[2], crop) if crop else pya.DBox(*die)
view.zoom_box(box.enlarged(1, 1))
height = int(width * box.height() / box.width()) + 1
view.save_image(out, width, max(height, 100))
print("picture: %s" % out)
