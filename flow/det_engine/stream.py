# =============================================================================
# stream.py
# Engine GDS from the final DEF
# =============================================================================

import os
import re
import sys

import pya

kit = os.path.abspath(os.environ["KIT_DIR"])
design = os.environ["STREAM_DESIGN"]
def_path = os.environ["STREAM_DEF"]
output = os.environ["STREAM_OUTPUT"]
macros = os.environ.get("STREAM_MACROS", "").split()

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The LEF paths are given in full, because the technology file counts its own
# from the DEF's folder and a GDS streamed from elsewhere would lose its vias
# with a warning only.
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % tag) for tag in ("L", "R", "SL")]
lefs += [os.path.join(kit, "lef", "%s.lef" % macro) for macro in macros]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit("stream: missing %s" % path)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit("stream: the DEF has no cell %s" % design)

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
# Cells keep only their name from the LEF and take their layout from the
# kit's GDS. Vias that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for tag in ("L", "R", "SL"):
    layout.read(os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag))

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The platform ships no layout for the SRAMs, so their cells stay empty and
# the GDS holds only their instances. Any other empty cell is an error.
errors = 0
allowed = re.compile("^(%s)$" % "|".join(re.escape(macro) for macro in macros)) if macros else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print("stream: %s has no layout in the platform and stays an empty cell" % cell.name)
        else:
            print("stream: ERROR cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    sys.exit("stream: %d errors, no GDS written" % errors)

root, extension = os.path.splitext(output)
partial = root + ".partial" + extension
result.write(partial)
os.replace(partial, output)
print("stream: %s written, %d cells" % (output, result.cells()))
