import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]

# routing layers only, drawn flat, so that the picture shows the wiring over the macros and rows
routing = {"M2": "#3060ff", "M3": "#30c030", "M4": "#ff4040", "M5": "#e0a000", "M6": "#c040c0", "M7": "#40d0d0"}
numbers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

view = lay.LayoutView()
view.load_layout(gds_file, False)
view.clear_layers()
for name, colour in routing.items():
    properties = lay.LayerProperties()
    properties.source = "%d/0" % numbers[name]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#101010")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 1150)
print("wrote %s" % image_file)
