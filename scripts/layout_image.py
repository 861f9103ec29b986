# Layout picture


import klayout.db as db
import klayout.lay as lay


# KLayout ends a script that calls sys.exit with a message with exit status 0 and prints nothing, so a
# failure raises an error, which ends it with status 1 and the message.
def fail(message):
    raise RuntimeError(message)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"layout_image: missing -rd {name}=...")
    return value


gds_file = argument("gds")
png_file = argument("png")
properties = argument("lyp")
size = int(argument("size", "1600"))

# Load the layout with the kit's layer colours
print(f"layout_image: reading {gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Hide the layers that only cover the picture
hidden = {"Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2", "NWell", "pSD", "nSD", "PWell", "Activ",
          "GatPoly", "Substrate", "EdgeSeal", "Passiv", "dfpad", "Recog", "prBoundary", "TEXT"}
for layer in view.each_layer():
    if layer.source_layer in (63, 189) or any(layer.name.startswith(name) for name in hidden if layer.name):
        layer.visible = False

view.save_image(png_file, size, size)
print(f"layout_image: wrote {png_file}")
