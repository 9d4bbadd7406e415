import pya

# run as: klayout -zz -rd gds=LAYOUT.gds -rd png=PICTURE.png -r scripts/layout_picture.py
width = int(globals().get("width", "1200"))
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metal only
# Cells are drawn as their metal and the block's wiring above them, which shows the SRAM rows, the
# grid and the routing density. Device layers and fill would only grey the picture out.
shown = {8: "#3050c0", 10: "#c04040", 30: "#40a040", 50: "#c0a000", 67: "#a040c0", 126: "#606060"}
layout = view.active_cellview().layout()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    if info is not None and info.datatype == 0 and info.layer in shown:
        properties.visible = True
        properties.fill_color = int(shown[info.layer][1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0 if info.layer == 126 else 1
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels")
