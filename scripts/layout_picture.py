"""Draws a placed or routed DEF as a PNG: standard cells, taps and macros, from the DEF's placement and the LEF sizes."""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]

# SIZES FROM LEF
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + extra_lefs
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef, errors="replace"):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACEMENT FROM DEF
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components)
if not placed:
    sys.exit(f"{definition}: no placed components")

layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("cell", "tap", "macro", "die"), start=1)}
missing = set()
for name, master, x, y, orient in placed:
    # Fill would cover the rows of a finished layout, so it is left out.
    if master.startswith("FILLER"):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    kind = "macro" if width * height > 20.0 else "tap" if master.startswith("TAPCELL") else "cell"
    canvas.shapes(layers[kind]).insert(db.DBox(left, bottom, left + width, bottom + height))
canvas.shapes(layers["die"]).insert(db.DBox(*die))
if missing:
    sys.exit(f"{definition}: no LEF size for {', '.join(sorted(missing))}")

# DRAW
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
styles = {"die": (0xffffff, 0x000000, 1), "cell": (0x4a78b8, 0x4a78b8, 0), "tap": (0x60a060, 0x60a060, 0),
          "macro": (0xd08030, 0x703000, 0)}
for kind, (fill, frame, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1400
height = max(160, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(picture, width, height)
