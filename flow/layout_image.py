import os
import re
import sys

import klayout.db
import klayout.lay

source, target = sys.argv[1:3]
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")

# SIZES FROM THE LEF FILES, PLACEMENTS FROM THE DEF
sizes = {}
for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"):
    with open(os.path.join(lef_dir, name)) as text:
        macro = None
        for line in text:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(fields[1]), float(fields[3]))

with open(source) as text:
    body = text.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
die_box = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body).groups()]
components = re.findall(r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body, re.M)
if not components:
    sys.exit(f"ERROR: no placed components in {source}")

# CELLS BY UNIT
# Each standard cell takes the colour of its top-level unit, so the bands of the floorplan show; macros are grey.
# Flat synthesis keeps the unit in the names of registers and clock gates only: combinational cells (named _N_),
# the flow's buffers and taps carry none and are light grey, so a unit's colour marks its registers.
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0xffd700,
           0x393b79, 0x637939, 0x8c6d31, 0x843c39]
picture = klayout.db.Layout()
picture.dbu = 1 / scale
top = picture.create_cell("layout")
die = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
loose = picture.layer(3, 0)
top.shapes(die).insert(klayout.db.Box(*die_box))
units = {}
for name, master, x, y, orient in components:
    width, height = sizes[master]
    box = klayout.db.Box(int(x), int(y), int(x) + round(width * scale), int(y) + round(height * scale))
    if re.match(r"fake(ram|regfile)_", master):
        top.shapes(macro_layer).insert(box)
        continue
    match = re.match(r"\\?([A-Za-z]\w*?)(?:\\?\[\d+\\?\])?\.", name)
    if match is None:
        top.shapes(loose).insert(box)
        continue
    unit = match.group(1)
    if unit not in units:
        units[unit] = picture.layer(10 + len(units), 0)
    top.shapes(units[unit]).insert(box)

colours = {1: (0x000000, 1), 2: (0x606060, 0), 3: (0xc8c8c8, 0), 4: (0x000000, 1)}
for unit, layer_index in units.items():
    number = picture.get_info(layer_index).layer
    colours[number] = (palette[(number - 10) % len(palette)], 0)

# LEGEND
# One swatch and name for each unit, east of the die
labels = picture.layer(4, 0)
step = (die_box[3] - die_box[1]) // 24
x = die_box[2] + step
entries = [(unit, units[unit]) for unit in sorted(units)] + [("macros", macro_layer), ("logic, buffers, taps", loose)]
for index, (unit, layer_index) in enumerate(entries):
    y = die_box[3] - (index + 1) * step
    top.shapes(layer_index).insert(klayout.db.Box(x, y, x + step * 6 // 10, y + step * 6 // 10))
    top.shapes(labels).insert(klayout.db.Text(unit, klayout.db.Trans(x + step, y + step // 10)))
staging = os.path.splitext(target)[0] + ".oas"
picture.write(staging)

view = klayout.lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.load_layout(staging, True)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    colour, dither = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = 0x000000 if properties.source_layer <= 2 else colour
    properties.dither_pattern = dither
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
# The names of the legend lie outside the shapes' extent, so the view takes room for them
view.zoom_box(klayout.db.DBox(die_box[0] / scale, die_box[1] / scale, (die_box[2] + 9 * step) / scale,
                              die_box[3] / scale))
view.save_image(target, 1600, 1000)
for unit, layer_index in units.items():
    number = picture.get_info(layer_index).layer
    print(f"  {unit:24s} #{palette[(number - 10) % len(palette)]:06x}")
os.remove(staging)
print(f"Layout image {target}")
