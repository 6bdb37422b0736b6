# ============================================================================
# gds_image.py: routed layout picture from GDS
# ============================================================================
#
# Run as: klayout -zz -rd gds=GDS -rd image=PNG [-rd size=PIXELS] -r gds_image.py

import pya

size = int(globals().get("size", "800"))

# Routing layers of the kit's GDS map, solid and half transparent, upper
# layers drawn last
LAYERS = [
    ("M2", 20, 0x5b8fd6),
    ("M3", 30, 0x59b35a),
    ("M4", 40, 0xe0a030),
    ("M5", 50, 0xc04040),
    ("M6", 60, 0x8060c0),
    ("M7", 70, 0x30a0a0),
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for name, number, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(1, round(size * box.height() / box.width()))
view.save_image(image, size, height)
print(f"gds_image: {image}, {size} x {height} pixels")
