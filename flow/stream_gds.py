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
# Hardened blocks
# ------------------------------------------------------------------------------

# A block's GDS holds its own copies of the kit's cells, and the LEF reader
# leaves the block's cell empty when that GDS is among the cell layouts. The
# block is read afterwards instead: its cells that the design already holds
# are skipped, so its instances use the design's kit cells, and the empty
# block cell is replaced by the block's own.
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for entry in globals().get("blocks", "").split():
    name, path = entry.split("=", 1)
    abstract = design.cell(name)
    if abstract is None:
        print("stream_gds: the design has no block %s" % name)
        sys.exit(1)
    abstract.name = name + "_abstract"
    design.read(path, skip)
    block = design.cell(name)
    if block is None or block.is_empty() and block.child_instances() == 0:
        print("stream_gds: %s holds no layout of %s" % (path, name))
        sys.exit(1)
    for parent in abstract.each_parent_cell():
        for instance in design.cell(parent).each_inst():
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = block.cell_index()
    design.delete_cell(abstract.cell_index())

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
