# ------------------------------------------------------------------
# eco_picture.py    Picture of what the ECO placed on the released layout
# ------------------------------------------------------------------
# Draws each placed cell of the ECO's final DEF as a box, coloured by
# what put it there: the new logic and its fanout and drive buffers, the
# spare cells, the revision tie pairs, and release 1.0's cells, among
# which the ECO sessions' few hold buffers stand, since their names do
# not tell them apart. Pads are grey, macros purple, fill is left out.
# Usage: klayout -zz -r eco/eco_picture.py  (ECO_DEF, ECO_PNG: paths)

import os
import re
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lefs = [
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]
def_path = os.environ.get("ECO_DEF", "build/eco/6_final.def")
png_path = os.environ.get("ECO_PNG", "runs/eco_cells.png")

sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Classes; the first match decides (pads and macros by their master). Fill cells are left
# out, so that the free sites show white.
classes = [
    ("pads", r"^u_pad_|^IO|bondpad|sg13g2_(IOPad|Filler|Corner)", "#c8c8c8"),
    ("macros", r"^RM_IHPSG13_", "#b9a0d0"),
    ("revision tie cells", r"\.u_revision\.", "#00a000"),
    ("spare cells", r"^spare_", "#1f5fd0"),
    ("new logic and its buffers", r"^eco_(cell|fanout|drive)_", "#e00000"),
    ("release 1.0 cells", r".", "#e4e4e4"),
]
fill_masters = re.compile(r"sg13g2_(fill|decap)_")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("naxos_umb")
layers = [layout.layer(index + 1, 0) for index in range(len(classes))]

text = open(def_path).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
counts = [0] * len(classes)
for name, master, x, y, orient in pattern.findall(components):
    if master not in sizes or fill_masters.match(master):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    for index, (label, expression, color) in enumerate(classes):
        if (index > 1 and re.search(expression, name)) or (index <= 1 and re.search(expression, master)) \
                or (index == 0 and re.search(expression, name)):
            break
    counts[index] += 1
    x0 = int(x) / scale
    y0 = int(y) / scale
    # New cells are small at this scale: they are drawn 6 um (ties 10 um) larger
    grow = {2: 10.0, 3: 6.0, 4: 6.0}.get(index, 0.0)
    top.shapes(layers[index]).insert(pya.DBox(x0 - grow, y0 - grow, x0 + width + grow, y0 + height + grow))
if counts[3] == 0 or counts[4] == 0:
    raise RuntimeError("eco_picture: no spare or new cell in " + def_path)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "naxos_umb"
# Drawing order: the release cells under the spare and new cells, and the
# revision ties over all
order = [0, 1, 5, 3, 4, 2]
for number in order:
    label, expression, color = classes[number]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 1200)
for (label, expression, color), count in zip(classes, counts):
    print(f"eco_picture: {count:7d} {label}")
print("eco_picture: " + png_path)
