# ==============================================================================
# eco_picture.py : cells changed by an ECO, over the top's layout
# ==============================================================================

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import NOT_COUNTED, placed_box, read_lef
from layout_overview import LEGEND_PX, MARGIN_PX, PAPER, ROW_PX, Canvas, LayoutError, read_floorplan


# ------------------------------------------------------------------------------
# Style
# ------------------------------------------------------------------------------

PARTITION_FILL  = "#e3ebf4"
PARTITION_FRAME = "#9fb6cc"
SRAM_FILL       = "#f8e6d2"
SRAM_FRAME      = "#d4a878"
DIE_FRAME       = "#505050"
CELL_FILL       = "#d4d4d4"
ADDED_FILL      = "#1a9641"
REMOVED_FRAME   = "#d7191c"
RESIZED_FILL    = "#7b3294"
REGION_FRAME    = "#202020"
LINK_INK        = "#8a8a8a"

# Sizes in pixels, and in um around the changes
TITLE_PX        = 12
GAP_PX          = 26
ZOOM_MAX_PX     = 360
MARK_MIN_PX     = 3
REGION_PAD_UM   = 2.0
REGION_MIN_UM   = 20.0


# ------------------------------------------------------------------------------
# Layouts and their difference
# ------------------------------------------------------------------------------

def read_cells(path, macros):
    """Die, block macros and the cells that an ECO can change, by name."""
    die, components, _ = read_floorplan(path)
    if not components:
        raise LayoutError("no placed components in %s" % path)
    # Fillers, taps and decaps are left out, because the ECO's finishing step
    # places every filler again under new names.
    blocks = []
    cells = {}
    for component in components:
        macro = macros.get(component["master"])
        if macro is None:
            raise LayoutError("%s: no LEF size for %s of %s" % (path, component["master"], component["name"]))
        if macro["class"] == "BLOCK":
            blocks.append((component["master"], placed_box(component, macro)))
        elif macro["class"] == "CORE" and not NOT_COUNTED.match(component["master"]):
            component["box"] = placed_box(component, macro)
            cells[component["name"]] = component
    return die, blocks, cells


def compare(start, eco):
    added = [cell for name, cell in eco.items() if name not in start]
    removed = [cell for name, cell in start.items() if name not in eco]
    resized = [cell for name, cell in eco.items() if name in start and start[name]["master"] != cell["master"]]
    moved = [cell for name, cell in eco.items() if name in start and start[name]["box"][:2] != cell["box"][:2]]
    return added, removed, resized, moved


def change_region(die, changed):
    """Box around every changed cell, padded and kept inside the die."""
    box = [min(cell["box"][0] for cell in changed), min(cell["box"][1] for cell in changed),
           max(cell["box"][2] for cell in changed), max(cell["box"][3] for cell in changed)]
    for low, high in ((0, 2), (1, 3)):
        span = max(box[high] - box[low] + 2 * REGION_PAD_UM, REGION_MIN_UM)
        centre = (box[low] + box[high]) / 2
        box[low] = max(centre - span / 2, die[low])
        box[high] = min(centre + span / 2, die[high])
    return tuple(box)


def block_styles(blocks):
    """Partition style for the largest block master, SRAM style for the rest."""
    areas = {master: (box[2] - box[0]) * (box[3] - box[1]) for master, box in blocks}
    largest = max(areas, key=areas.get) if areas else None
    return {master: ((PARTITION_FILL, PARTITION_FRAME) if master == largest else (SRAM_FILL, SRAM_FRAME))
            for master in areas}


# ------------------------------------------------------------------------------
# Sheet of two panels
# ------------------------------------------------------------------------------

class Sheet(Canvas):
    """The whole die above, the changed region enlarged below, then the legend."""

    def __init__(self, die, region, width, legend_rows):
        inner = width - 2 * MARGIN_PX
        die_scale = inner / (die[2] - die[0])
        zoom_scale = min(inner / (region[2] - region[0]), ZOOM_MAX_PX / (region[3] - region[1]))
        zoom_width = (region[2] - region[0]) * zoom_scale
        die_top = MARGIN_PX
        zoom_top = die_top + (die[3] - die[1]) * die_scale + GAP_PX
        self.panels = {
            "die": (die, die_scale, MARGIN_PX, die_top),
            "zoom": (region, zoom_scale, MARGIN_PX + (inner - zoom_width) / 2, zoom_top),
        }
        self.legend_top = zoom_top + (region[3] - region[1]) * zoom_scale + 10
        self.height = int(round(self.legend_top + legend_rows * ROW_PX + MARGIN_PX))
        self.image = pya.QImage(width, self.height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(PAPER))
        self.painter = pya.QPainter(self.image)
        self.show("die")

    def show(self, panel):
        self.die, self.scale, self.left, self.top = self.panels[panel]

    def x(self, x):
        return self.left + (x - self.die[0]) * self.scale

    def y(self, y):
        return self.top + (self.die[3] - y) * self.scale

    def mark(self, box):
        """Rectangle of a cell, grown about its centre to a visible size."""
        rect = self.rect(box)
        grow_x = max(MARK_MIN_PX - rect.width, 0) / 2
        grow_y = max(MARK_MIN_PX - rect.height, 0) / 2
        return rect.adjusted(-grow_x, -grow_y, grow_x, grow_y)

    def frame(self, box, color, width, style=pya.Qt.SolidLine):
        line = pya.QPen(pya.QBrush(pya.QColor(color)), width)
        line.setStyle(style)
        line.setJoinStyle(pya.Qt.MiterJoin)
        self.painter.setPen(line)
        self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawRect(self.rect(box))


# ------------------------------------------------------------------------------
# Panels
# ------------------------------------------------------------------------------

def draw_die(sheet, blocks, styles, region):
    sheet.show("die")
    for master, box in blocks:
        sheet.fill(sheet.rect(box), *styles[master])
    sheet.frame(sheet.die, DIE_FRAME, 1.0)
    sheet.frame(region, REGION_FRAME, 1.5)


def draw_links(sheet, region):
    """Thin lines from the region's frame to the enlarged panel."""
    sheet.show("die")
    west, east, south = sheet.x(region[0]), sheet.x(region[2]), sheet.y(region[1])
    sheet.show("zoom")
    line = pya.QPen(pya.QBrush(pya.QColor(LINK_INK)), 0.8)
    line.setStyle(pya.Qt.DashLine)
    sheet.painter.setPen(line)
    sheet.painter.drawLine(pya.QLineF(west, south, sheet.x(region[0]), sheet.y(region[3])))
    sheet.painter.drawLine(pya.QLineF(east, south, sheet.x(region[2]), sheet.y(region[3])))


def draw_zoom(sheet, blocks, styles, cells, added, removed, resized):
    sheet.show("zoom")
    region = sheet.die
    sheet.painter.setClipRect(sheet.rect(region))

    for master, box in blocks:
        sheet.fill(sheet.rect(box), *styles[master])
    sheet.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    for cell in cells.values():
        box = cell["box"]
        if box[2] > region[0] and box[0] < region[2] and box[3] > region[1] and box[1] < region[3]:
            sheet.fill(sheet.rect(box), CELL_FILL)

    # Removed cells go last, because a repair buffer often sits where a
    # removed gate stood and would hide its outline.
    sheet.painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for cell in added:
        sheet.fill(sheet.mark(cell["box"]), ADDED_FILL)
    for cell in resized:
        sheet.fill(sheet.mark(cell["box"]), RESIZED_FILL)
    line = pya.QPen(pya.QBrush(pya.QColor(REMOVED_FRAME)), 1.0)
    line.setJoinStyle(pya.Qt.MiterJoin)
    sheet.painter.setPen(line)
    sheet.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    for cell in removed:
        sheet.painter.drawRect(sheet.mark(cell["box"]))

    sheet.painter.setClipping(False)
    sheet.frame(region, REGION_FRAME, 1.5)


def draw_titles(sheet, region):
    sheet.show("zoom")
    title = "changed region enlarged %.1fx: x %.1f to %.1f um, y %.1f to %.1f um" % (
        sheet.panels["zoom"][1] / sheet.panels["die"][1], region[0], region[2], region[1], region[3])
    sheet.text(TITLE_PX, title, MARGIN_PX + 2, sheet.top - GAP_PX / 2, bold=True, backed=True)


def draw_legend(sheet, styles, added, removed, resized):
    first = sheet.legend_top + ROW_PX / 2
    second = first + ROW_PX
    gap = 14

    x = MARGIN_PX
    x = sheet.text(LEGEND_PX, "added %d" % len(added), sheet.swatch(x, first, ADDED_FILL), first) + gap
    x = sheet.text(LEGEND_PX, "removed %d" % len(removed),
                   sheet.swatch(x, first, PAPER, REMOVED_FRAME, 1.5), first) + gap
    x = sheet.text(LEGEND_PX, "master changed %d" % len(resized), sheet.swatch(x, first, RESIZED_FILL), first) + gap
    x = sheet.text(LEGEND_PX, "cell of the ECO layout", sheet.swatch(x, first, CELL_FILL), first) + gap

    x = MARGIN_PX
    for master in sorted(styles, key=lambda name: styles[name] != (PARTITION_FILL, PARTITION_FRAME)):
        kind = "partition" if styles[master][0] == PARTITION_FILL else "SRAM"
        x = sheet.text(LEGEND_PX, "%s %s" % (kind, master), sheet.swatch(x, second, *styles[master]), second) + gap
    x = sheet.text(LEGEND_PX, "changed region", sheet.swatch(x, second, PAPER, REGION_FRAME, 1.5), second) + gap

    # Scale bar of the enlarged panel, a round length near a sixth of it
    sheet.show("zoom")
    span = sheet.die[2] - sheet.die[0]
    bar = next(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500) if length >= span / 6)
    east = sheet.image.width() - MARGIN_PX
    west = east - bar * sheet.scale
    sheet.line(west, second, east, second, 1.5)
    sheet.line(west, second - 4, west, second + 4, 1.5)
    sheet.line(east, second - 4, east, second + 4, 1.5)
    sheet.text(LEGEND_PX, "%d um enlarged" % bar, west - 6, second, "right")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(start_def, eco_def, lef_paths, width, out):
    if not lef_paths:
        raise LayoutError("no LEF files given")
    macros = read_lef(lef_paths)
    start_die, _, start_cells = read_cells(start_def, macros)
    die, blocks, cells = read_cells(eco_def, macros)
    if start_die != die:
        raise LayoutError("die of %s differs from that of %s" % (eco_def, start_def))

    added, removed, resized, moved = compare(start_cells, cells)
    changed = added + removed + resized
    if not changed:
        raise LayoutError("no cell added, removed or changed in master between %s and %s" % (start_def, eco_def))
    region = change_region(die, changed)
    styles = block_styles(blocks)

    # The painter must end before its image is released, also after an
    # error, or KLayout crashes on leaving.
    sheet = Sheet(die, region, width, 2)
    try:
        sheet.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        sheet.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        draw_die(sheet, blocks, styles, region)
        draw_zoom(sheet, blocks, styles, cells, added, removed, resized)
        draw_links(sheet, region)
        draw_titles(sheet, region)
        draw_legend(sheet, styles, added, removed, resized)
    except Exception:
        sheet.painter.end()
        raise
    sheet.save(out)

    print("eco_picture: %s, %d x %d px, %d added, %d removed, %d master changed, %d moved, "
          "region x %.3f to %.3f um, y %.3f to %.3f um"
          % (out, width, sheet.height, len(added), len(removed), len(resized), len(moved),
             region[0], region[2], region[1], region[3]))


# Arguments arrive as script variables (-rd name=value).
if __name__ == "__main__":
    try:
        missing = [name for name in ("start_def", "eco_def", "lefs", "out") if name not in globals()]
        if missing:
            raise LayoutError("missing -rd " + ", ".join(missing))
        main(start_def, eco_def, lefs.split(), int(globals().get("width", "800")), out)
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print("eco_picture: %s" % error)
        sys.exit(1)
