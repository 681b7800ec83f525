"""Picture of a GDS as a PNG: python3 gds_image.py LAYOUT.gds OUT.png [WIDTH [LAYERS]]

LAYERS lists the layer/datatype pairs to show, for example 10/0,30/0 (default: all).
"""

import sys

import klayout.lay as lay

layout_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
shown = set(sys.argv[4].split(",")) if len(sys.argv) > 4 else None

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.max_hier()

# Layers to show
if shown is not None:
    found = set()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        name = f"{props.source_layer}/{props.source_datatype}"
        props.visible = name in shown
        found.add(name)
        view.set_layer_properties(layer, props)
        layer.next()
    missing = shown - found
    if missing:
        sys.exit(f"gds_image: layers not in the layout: {', '.join(sorted(missing))}")

view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
print(f"gds_image: {image_file} {width} x {height}")
