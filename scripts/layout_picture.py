import pya

# run as: klayout -zz -rd gds=LAYOUT.gds -rd png=PICTURE.png [-rd window=X1,Y1,X2,Y2] [-rd layers=8,10]
#     [-rd width=PIXELS] -r scripts/layout_picture.py
width = int(globals().get("width", "1200"))
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metal, and fill in a window
# Cells are drawn as their metal and the block's wiring above them, which shows the SRAM rows, the grid and the
# routing density. Fill (datatype 22) is drawn only in a window, in paler colours of its layer, Activ and GatPoly
# fill too: over the whole block it would hide the wiring, as other device layers would.
shown = {8: "#3050c0", 10: "#c04040", 30: "#40a040", 50: "#c0a000", 67: "#a040c0", 126: "#606060"}
fill = {1: "#80c080", 5: "#e08080", 8: "#a0b0e8", 10: "#e8a8a8", 30: "#a8d8a8", 50: "#e8d890", 67: "#d8a8e8",
        126: "#c0c0c0"}
if "layers" in globals():
    kept = {int(number) for number in layers.split(",")}
    shown = {number: colour for number, colour in shown.items() if number in kept}
    fill = {number: colour for number, colour in fill.items() if number in kept}
layout = view.active_cellview().layout()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    colour = None
    if info is not None and info.datatype == 0 and info.layer in shown:
        colour = shown[info.layer]
    elif info is not None and info.datatype == 22 and info.layer in fill and "window" in globals():
        colour = fill[info.layer]
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0 if info.layer == 126 and info.datatype == 0 else 1
        if "window" in globals():
            properties.dither_pattern = 0 if info.datatype == 22 else 1
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
if "window" in globals():
    box = pya.DBox(*[float(value) for value in window.split(",")])
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout picture: {png}, {width} x {height} pixels")
