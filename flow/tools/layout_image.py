# ============================================================================
# layout_image.py: placed level picture, cells coloured by unit
# ============================================================================
#
# Run as: klayout -zz -rd instances=INSTANCES_TSV -rd image=PNG -r layout_image.py
# A fifth column of the table, where present, names the cell's unit.

import re

import pya

SIZE = 640

# Top units, by the unit column
UNIT_COLOURS = {
    "u_input_aligner": 0x4c72b0,
    "u_preamble_estimator": 0xd62728,
    "u_reset_control": 0x17becf,
    "u_config_unit": 0x8172b3,
    "u_channel_memory": 0xdd8452,
    "u_output_reorder": 0x55a868,
}

# Tile layer, colour and match on the instance name, first match wins
GROUPS = [
    ("slices", 0xd62728, r"^u_engine_\d+/(path_metric|survivor)\\?\["),
    ("engine_0", 0x4c72b0, r"^u_engine_0/"),
    ("engine_1", 0x55a868, r"^u_engine_1/"),
    ("engine_2", 0xdd8452, r"^u_engine_2/"),
    ("engine_3", 0x8172b3, r"^u_engine_3/"),
    ("shared", 0xb0b0b0, r""),
]

with open(instances) as table:
    rows = [line.rstrip("\n").split("\t") for line in table]
by_unit = any(len(row) == 7 for row in rows)
if by_unit:
    GROUPS = [(unit, colour, None) for unit, colour in UNIT_COLOURS.items()] + [("other", 0xb0b0b0, None)]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
macro_layer = layout.layer(20, 0)
die_layer = layout.layer(30, 0)
colours = {name: colour for name, colour, _ in GROUPS}
colours["macro"] = 0x404040
colours["die"] = 0x000000


def box(values):
    left, bottom, right, top_edge = (float(value) for value in values)
    return pya.DBox(left, bottom, right, top_edge)


for row in rows:
    name, master, *corners = row
    unit = corners[4] if len(corners) == 5 else ""
    corners = corners[:4]
    if name == "die":
        outline = box(corners)
        for edge in (outline.left, outline.right):
            top.shapes(die_layer).insert(pya.DBox(edge - 0.15, outline.bottom, edge + 0.15, outline.top))
        for edge in (outline.bottom, outline.top):
            top.shapes(die_layer).insert(pya.DBox(outline.left, edge - 0.15, outline.right, edge + 0.15))
    elif master.startswith("TAPCELL"):
        continue
    elif master.startswith("fake") or master == "mlse_tile":
        top.shapes(macro_layer).insert(box(corners))
    elif by_unit:
        top.shapes(layers[unit if unit in UNIT_COLOURS else "other"]).insert(box(corners))
    else:
        group = next(group for group, _, pattern in GROUPS if re.search(pattern, name))
        top.shapes(layers[group]).insert(box(corners))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()

for layer_index, name in [(die_layer, "die"), (macro_layer, "macro")] + [(layers[n], n) for n, _, _ in GROUPS]:
    info = layout.get_info(layer_index)
    properties = pya.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, SIZE, SIZE)
print(f"layout_image: wrote {image}")
