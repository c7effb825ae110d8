# ==============================================================================
# stream_gds.py : routed DEF merged with the cell layouts into GDS
# ==============================================================================

import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

cells = db.Layout()
for path in layouts.split():
    cells.read(path)

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# The technology's LEF paths count from the DEF's folder, so every LEF is
# given here by its full path instead.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_layouts = [cells]
options.lefdef_config.read_lef_with_def = False

design = db.Layout()
design.read(design_def, options)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every placed cell must have drawn layout; the kit ships a few flop
# variants empty, and none of those may be used. A macro that the kit gives
# as an abstract only is named on the command line and stays empty.
abstract_cells = set(globals().get("abstracts", "").split())
empty = []
for cell in design.each_cell():
    if cell.name == top or cell.name in abstract_cells:
        continue
    if cell.is_empty() and cell.child_instances() == 0:
        empty.append(cell.name)
if empty:
    print("stream_gds: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

tops = [cell.name for cell in design.top_cells()]
if tops != [top]:
    print("stream_gds: top cells %s, expected %s" % (tops, top))
    sys.exit(1)

design.write(out)
print("stream_gds: %s, %d cells" % (out, design.cells()))
