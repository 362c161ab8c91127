# ==============================================================================
# layout_picture.py: placed layout picture for the README
# ==============================================================================
import os, re, sys
import klayout.db as db
import klayout.lay as lay

# --spares marks the spare-cell islands over paler cells
spares = "--spares" in sys.argv[1:]
def_path, png_path = [argument for argument in sys.argv[1:] if argument != "--spares"]
kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef"]

# Cell sizes from the kit's LEF, in nm
sizes = {}
for name in lefs:
    with open(kit + name) as channel:
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", channel.read(), re.M | re.S):
            sizes[master] = (round(float(width) * 1000), round(float(height) * 1000))

with open(def_path) as channel:
    def_text = channel.read()
die = db.Box(*[int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text, re.M).groups()])

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("nemours_bc")
names = ["cells", "macros", "notch", "outline", "pins", "text"] + (["spares", "islands"] if spares else [])
layers = {name: picture.layer(number, 0) for number, name in enumerate(names, start=1)}

# Standard cells without fill and taps, and macros with their names
physical = re.compile(r"^(FILLER|TAPCELL|DECAP)")
islands = {}
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", def_text, re.M | re.S).group(0)
for name, master, x, y, orient in re.findall(r"^\s+- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    if physical.match(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fakeram"):
        top.shapes(layers["macros"]).insert(box)
        label = db.Text(name.split(".")[-2].replace("u_", ""), db.Trans(db.Trans.R90, box.center().x, box.center().y))
        label.size = 7000
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(label)
    elif spares and re.match(r"spare_\d+_", name):
        top.shapes(layers["spares"]).insert(box)
        island = int(name.split("_")[1])
        islands[island] = islands.get(island, box) + box
    else:
        top.shapes(layers["cells"]).insert(box)

# Islands framed 1.5 um out and numbered above the frame
for island, box in islands.items():
    frame = box.enlarged(1500, 1500)
    top.shapes(layers["islands"]).insert(db.Region(frame) - db.Region(frame.enlarged(-400, -400)))
    number = db.Text(str(island), db.Trans(frame.center().x, frame.top + 2500))
    number.halign = db.HAlign.HAlignCenter
    number.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(number)

# Notch: the blockage at the north-east corner
blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", def_text, re.M | re.S).group(0)
for x1, y1, x2, y2 in re.findall(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages):
    box = db.Box(int(x1), int(y1), int(x2), int(y2))
    if box.right == die.right and box.top == die.top:
        notch = box
top.shapes(layers["notch"]).insert(notch)
top.shapes(layers["outline"]).insert(db.Region(die) - db.Region(notch))

# Pins, drawn outward from their edge
groups = {}
pins = re.search(r"^PINS.*?^END PINS", def_text, re.M | re.S).group(0)
for name, body in re.findall(r"- (\S+) \+ NET \S+(.*?);", pins, re.S):
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    if name in ("VDD", "VSS"):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    if x <= die.left + 100:
        box = db.Box(x - 4000, y - 300, x, y + 300)
    elif y <= die.bottom + 100:
        box = db.Box(x - 300, y - 4000, x + 300, y)
    else:
        box = db.Box(x, y - 300, x + 4000, y + 300)
    top.shapes(layers["pins"]).insert(box)
    group = "samples in" if name.startswith("s_axis") else "base calls out" if name.startswith("m_axis") else "APB, clocks, resets, scan"
    groups.setdefault(group, []).append((x, y))

# Pin groups and the notch, named inside the outline
def label(text, x, y, halign):
    shape = db.Text(text, db.Trans(x, y))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(shape)

for group, points in groups.items():
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    if group.startswith("samples"):
        label(group, x + 6000, y, db.HAlign.HAlignLeft)
    elif group.startswith("base"):
        label(group, x, die.bottom + 6000, db.HAlign.HAlignCenter)
    else:
        label(group, die.left + 3000, die.top - 92000, db.HAlign.HAlignLeft)
label("notch (readout controller)", notch.center().x, notch.center().y + 20000, db.HAlign.HAlignCenter)

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "7")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
styles = {"notch": (0xc8c8c8, 0xc8c8c8, 0), "cells": (0x4a7fc0, 0x4a7fc0, 0), "macros": (0xb8dba0, 0x2f5f20, 0),
          "outline": (0x000000, 0x000000, 1), "pins": (0xd02020, 0xd02020, 0), "text": (0x000000, 0x000000, 0)}
if spares:
    styles.update({"cells": (0xbcd0e8, 0xbcd0e8, 0), "spares": (0xe07000, 0xe07000, 0), "islands": (0xd00000, 0xd00000, 0)})
for name, (fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{names.index(name) + 1}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 2 if name in ("outline", "macros") else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(-8, -8, die.right / 1000 + 8, die.top / 1000 + 8))
view.save_image(png_path, *((1050, 840) if spares else (700, 560)))
