"""Picture of a GDS as a PNG: python3 gds_image.py LAYOUT.gds OUT.png [WIDTH]"""

import sys

import klayout.lay as lay

layout_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_file, True)
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
print(f"gds_image: {image_file} {width} x {height}")
