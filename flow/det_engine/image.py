# =============================================================================
# image.py
# Engine layout picture from the final GDS
# =============================================================================

import os
import sys

import pya

kit = os.path.abspath(os.environ["KIT_DIR"])
gds = os.environ["IMAGE_GDS"]
output = os.environ["IMAGE_OUTPUT"]
width = int(os.environ.get("IMAGE_WIDTH", "800"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Only the metals and vias from M1 to M6 are shown. Wells, implants and
# cell outlines would cover the picture at this size.
shown = (19, 20, 30, 40, 50, 60, 21, 25, 35, 45, 55)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in shown and node.source_datatype == 0
    layers.next()

box = view.box()
height = int(round(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
root, extension = os.path.splitext(output)
partial = root + ".partial" + extension
view.save_image(partial, width, height)
os.replace(partial, output)
size = os.path.getsize(output)
print("image: %s, %d x %d, %d bytes" % (output, width, height, size))
if size > 300000:
    sys.exit("image: larger than 300 kB")
