# =============================================================================
# stream.py
# GDS from a final DEF and its blocks' GDS
# =============================================================================

import glob
import os
import sys
import tempfile

import pya


# KLayout ends a script that calls sys.exit with a message with status 0,
# so a failure prints its message and exits with status 1.
def stop(message):
    sys.stderr.write(message + "\n")
    sys.exit(1)

kit = os.path.abspath(os.environ["KIT_DIR"])
design = os.environ["STREAM_DESIGN"]
def_path = os.environ["STREAM_DEF"]
output = os.environ["STREAM_OUTPUT"]
extra_lefs = os.environ.get("STREAM_LEFS", "").split()
macros = os.environ.get("STREAM_MACROS", "").split()
blocks = os.environ.get("STREAM_BLOCKS", "").split()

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
lefs += [os.path.abspath(path) for path in extra_lefs]
for path in lefs:
    if not os.path.isfile(path):
        stop("stream: missing %s" % path)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    stop("stream: the DEF has no cell %s" % design)

# Cells keep only their name from the LEF. Vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# -----------------------------------------------------------------------------
# Engine layout
# -----------------------------------------------------------------------------
# The engine's own vias and other cells that are not library cells are
# renamed under the engine's name first, so that none of them can replace a
# cell of the top with the same name.
library_cells = set()
for tag in ("L", "R", "SL"):
    library = pya.Layout()
    library.read(os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag))
    library_cells.update(cell.name for cell in library.each_cell())

# The platform's SRAMs keep their names at every level.
srams = set(os.path.basename(path)[:-4] for path in glob.glob(os.path.join(kit, "lef", "fake*.lef")))

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell

for path in blocks:
    if not os.path.isfile(path):
        stop("stream: missing %s" % path)
    block = pya.Layout()
    block.read(path)
    names = [cell.name for cell in block.top_cells()]
    if len(names) != 1:
        stop("stream: %s has top cells %s, expected one" % (path, names))
    name = names[0]
    if layout.cell(name) is None:
        stop("stream: %s holds %s, which the DEF does not place" % (path, name))
    for cell in block.each_cell():
        if cell.name != name and cell.name not in library_cells and cell.name not in srams:
            cell.name = "%s_%s" % (name, cell.name)
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "block.gds")
        block.write(renamed)
        layout.read(renamed, overwrite)
    print("stream: %s takes its layout from %s" % (name, path))

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
for tag in ("L", "R", "SL"):
    layout.read(os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % tag), overwrite)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(layout.cell(design))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The platform ships no layout for the SRAMs, so their cells stay empty. An
# engine without a GDS stays empty too, with a warning. Any other empty cell
# is an error.
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if cell.name in srams:
            print("stream: %s has no layout in the platform and stays an empty cell" % cell.name)
        elif cell.name == "det_engine" and not blocks:
            print("stream: WARNING det_engine has no GDS yet and stays an empty cell")
        else:
            print("stream: ERROR cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: ERROR orphan cell %s" % cell.name)
        errors += 1
if errors:
    stop("stream: %d errors, no GDS written" % errors)

partial = output + ".partial"
save = pya.SaveLayoutOptions()
save.format = "GDS2"
result.write(partial, save)
os.replace(partial, output)
print("stream: %s written, %d cells" % (output, result.cells()))
