# =============================================================================
# picture.py
# Small layout picture from a GDS
# =============================================================================

import os
import sys

import pya


# KLayout ends a script that calls sys.exit with a message with status 0,
# so a failure prints its message and exits with status 1.
def stop(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)

gds = os.environ["STREAM_GDS"]
picture = os.environ["PICTURE"]
layer_properties = os.environ["PICTURE_LAYERS"]

# About 800 pixels tall at the die's aspect ratio unless PICTURE_HEIGHT says
# otherwise, every level of the hierarchy drawn
height = int(os.environ.get("PICTURE_HEIGHT", "800"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
if box.height() <= 0:
    stop("picture: %s has an empty top cell" % gds)
width = int(round(height * box.width() / box.height()))

partial = picture + ".partial.png"
view.save_image(partial, width, height)
os.replace(partial, picture)

size = os.path.getsize(picture)
if size > 300000:
    stop("picture: %s is %d bytes, over 300 kB" % (picture, size))
print("picture: %s, %d x %d pixels, %d bytes" % (picture, width, height, size))
