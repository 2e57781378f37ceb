# Unit picture of a routed database
#
# klayout -zz -r scripts/unit_picture.py -rd dump=build/flow/reports/unit_picture.txt \
#   -rd out=doc/layout_units.png -rd run="run 09"
#
# The dump is written by scripts/unit_picture.tcl.

import os
import re
import sys
import pya

units = [
    ("u_stream_in", 0x1F77B4),
    ("u_interp", 0xFF7F0E),
    ("u_lane", 0x2CA02C),
    ("u_network", 0x9467BD),
    ("u_reducer", 0xD62728),
    ("u_stream_out", 0x17BECF),
    ("u_passthru", 0xE6007E),
    ("u_reset", 0xBCBD22),
]
flow_groups = [
    ("clock", "clock tree buffers", 0x404040),
    ("spare", "spare cells", 0x000000),
    ("hold", "hold buffers", 0x808080),
    ("buffer", "port, repair and tie cells", 0xA8A8A8),
    ("tap", "taps and row ends", 0xCCCCCC),
    ("fill", "fill", 0xF0F0F0),
]
unit_names = {name for name, _ in units}


# Exit with a status, because klayout ends a script that raises SystemExit with a message as a success.
def fail(message):
    print(f"Picture: FAIL, {message}")
    sys.exit(1)


def group_of(kind, name):
    if kind == "CORE_SPACER":
        return "fill"
    if kind in ("CORE_WELLTAP", "ENDCAP"):
        return "tap"
    unit = name.split("/")[0]
    if unit in unit_names:
        return unit
    if re.match(r"(clkbuf|clkload|delaybuf|clock_leaf_|clock_delay_|clock_port_buffer)|.*_clock_buffer", name):
        return "clock"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"hold\d|.*_hold\d+$", name):
        return "hold"
    return "buffer"


# Read the dump
dump_path = globals()["dump"]
boxes = {}
macros = []
with open(dump_path) as dump_file:
    header = dump_file.readline().split() + dump_file.readline().split()
    if len(header) != 8 or header[0] != "DATABASE" or header[2] != "DIE":
        fail(f"no database and die lines in {dump_path}")
    database = header[1]
    scale = 1.0 / int(header[3])
    die = pya.DBox(*(int(value) * scale for value in header[4:8]))
    for number, line in enumerate(dump_file, 3):
        fields = line.split()
        if len(fields) != 6 or not all(re.fullmatch(r"-?\d+", value) for value in fields[2:]):
            fail(f"line {number} of {dump_path} not understood: {line.strip()}")
        kind, name, *corners = fields
        box = pya.DBox(*(int(value) * scale for value in corners))
        if kind == "BLOCK":
            macros.append((re.sub(r"[./]u_macro$", "", name.replace("\\", "")), box))
        else:
            boxes.setdefault(group_of(kind, name), []).append(box)
count = sum(len(group) for group in boxes.values())
missing = [name for name, _ in units if name not in boxes]
if missing:
    fail(f"no cells of {', '.join(missing)} in {dump_path}")
print(f"Picture: read {count} cells and {len(macros)} macros from {dump_path}")

# Build a flat layout, one layer per group
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("market_pag")
entries = [(name, name, colour) for name, colour in units] + flow_groups
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(entries)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
for key, group in boxes.items():
    # Grow the pass-through flops, which are one row high, so that they show at this scale.
    margin = 0.5 if key == "u_passthru" else 0.0
    for box in group:
        top.shapes(layers[key]).insert(box.enlarged(margin, margin))

# Write text as polygons
generator = pya.TextGenerator.default_generator()


def write_text(string, height, x, y, centred=False, upright=False):
    region = generator.text(string, layout.dbu, height / 0.8)
    if upright:
        region.transform(pya.Trans.R90)
    anchor = region.bbox().center() if centred else region.bbox().p1
    top.shapes(text_layer).insert(region.moved(round(x / layout.dbu) - anchor.x, round(y / layout.dbu) - anchor.y))


# Outline and name the die and macros
top.shapes(outline_layer).insert(die)
for label, box in macros:
    top.shapes(outline_layer).insert(box)
    length = max(box.width(), box.height()) - 2.0
    height = min(3.0, length / (0.75 * len(label)))
    write_text(label, height, box.center().x, box.center().y, True, box.height() > box.width())

# Title, legend and source
run = globals().get("run", "")
title = " ".join(part for part in ("market_pag", run, "routed: standard cells by unit") if part)
write_text(title, 4.0, die.left, die.top + 4.0)
write_text(f"Drawn by scripts/unit_picture.tcl and unit_picture.py from {os.path.basename(database)}", 2.4, die.left, die.bottom - 6.0)
legend_x = die.right + 8.0
legend_y = die.top - 4.0
for key, label, _ in entries:
    top.shapes(layers[key]).insert(pya.DBox(legend_x, legend_y, legend_x + 5.0, legend_y + 3.0))
    write_text(f"{label} ({len(boxes.get(key, []))})", 2.8, legend_x + 7.0, legend_y + 0.3)
    legend_y -= 6.0
top.shapes(outline_layer).insert(pya.DBox(legend_x, legend_y, legend_x + 5.0, legend_y + 3.0))
write_text("SRAM macro", 2.8, legend_x + 7.0, legend_y + 0.3)
write_text("Pass-through flops are drawn", 2.4, legend_x, legend_y - 8.0)
write_text("0.5 um larger on every side.", 2.4, legend_x, legend_y - 11.5)

# Draw in solid colours, from fill at the bottom to text on top
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
order = ["fill", "tap"] + [name for name, _ in units if name != "u_passthru"] + ["buffer", "hold", "clock", "spare", "u_passthru"]
colours = {key: colour for key, _, colour in entries}
styles = [(layers[key], colours[key], 0) for key in order]
styles += [(outline_layer, 0x000000, 1), (text_layer, 0x000000, 0)]
for layer, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2 if layer == outline_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()

# Save at a fixed width
# Oversample twice so that the text is smoothed. Three times takes the picture past 400 KB.
frame = top.dbbox().enlarged(3.0, 3.0)
width = 1100
height = round(width * frame.height() / frame.width())
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
print(f"Picture: wrote {out} ({width} x {height} px, {os.path.getsize(out) // 1024} KB)")
