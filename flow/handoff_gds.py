# =============================================================================
# handoff_gds.py
# Hand-off layouts read in KLayout
# =============================================================================

import os
import sys

import pya

handoff = os.environ["HANDOFF"]
record = os.environ["HANDOFF_RECORD"]
engines = 4


# KLayout exits with status 0 and prints nothing for sys.exit("text"), so
# the message goes to stderr and the status is given as a number.
def fail(message):
    sys.stderr.write("handoff: %s\n" % message)
    sys.exit(1)


def load(design):
    layout = pya.Layout()
    layout.read(os.path.join(handoff, "gds", design + ".gds"))
    names = [cell.name for cell in layout.top_cells()]
    if names != [design]:
        fail("gds/%s.gds has top cells %s, expected %s" % (design, names, design))
    return layout


# Own shapes by layer and placed children of a cell
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    return shapes, cell.child_instances(), cell.dbbox()


# -----------------------------------------------------------------------------
# Engine alone and in the top
# -----------------------------------------------------------------------------
engine_layout = load("det_engine")
engine = engine_layout.top_cell()
if engine.is_empty():
    fail("det_engine has no layout")
alone = contents(engine_layout, engine)

top_layout = load("det_top")
top = top_layout.top_cell()
placed = top_layout.cell("det_engine")
if placed is None:
    fail("gds/det_top.gds holds no det_engine")
inside = contents(top_layout, placed)

instances = sum(1 for instance in top.each_inst() if instance.cell.name == "det_engine")
if instances != engines:
    fail("det_top places %d engines, expected %d" % (instances, engines))
if inside != alone:
    fail("the engine in gds/det_top.gds differs from gds/det_engine.gds")

shapes, children, box = alone
summary = ("det_top layout: %d engines placed, each equal to gds/det_engine.gds "
           "(%.3f by %.3f um, %d own shapes on %d layers, %d instances)"
           % (instances, box.width(), box.height(), sum(shapes.values()), len(shapes), children))

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
with open(record, "w") as channel:
    channel.write("KLayout  %s\n" % summary)
print(summary)
