# Picture of a finished layout, drawn by KLayout without a display
# klayout -zz -rd gds=IN.gds -rd png=OUT.png -rd width=PIXELS -r layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Routing layers only, solid and drawn bottom up, so the upper straps and trunks stay visible
routing = [("M2", "20/0", 0xb0b0b0), ("M3", "30/0", 0x4caf50), ("M4", "40/0", 0xe53935), ("M5", "50/0", 0x1e3a8a)]
view.clear_layers()
for name, source, color in routing:
    layer = pya.LayerProperties()
    layer.source = source
    layer.name = name
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

# Image of the die's proportions
cell = view.active_cellview().cell
box = cell.dbbox()
view.zoom_box(box)
image_width = int(width)
image_height = int(image_width * box.height() / box.width())
view.save_image(png, image_width, image_height)
print(f"wrote {png}, {image_width} x {image_height}")
