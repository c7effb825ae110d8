# ==============================================================================
# layout_overview.py : floorplan picture of the top from its DEF
# ==============================================================================
"""Draws the top's partitions, SRAM row, keep-out, cell density and bumps.

Runs in KLayout, whose Qt classes paint the picture:
    QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/layout_overview.py \
        -rd design_def=build/top/final.def -rd lefs="TECH.lef CELLS.lef ..." \
        -rd settings=flow/settings_top.tcl -rd bump_points=signoff/fecrx.power.toml \
        -rd bump_pad=16 -rd width=800 -rd out=doc/images/fecrx_overview.png
No wire is drawn. The picture is generated; edit this script, not the PNG.
"""

import os
import re
import sys
import tomllib

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import NOT_COUNTED, placed_box, read_lef, read_settings, unescape


class LayoutError(Exception):
    pass


# ------------------------------------------------------------------------------
# Style
# ------------------------------------------------------------------------------

PARTITION_FILL  = "#c6dbef"
PARTITION_FRAME = "#2b5d8c"
SRAM_FILL       = "#f2a45c"
SRAM_FRAME      = "#8c4410"
KEEPOUT_COLOR   = "#c0392b"
BUMP_COLORS     = {"VDD": "#b0306a", "VSS": "#202020"}
DIE_FRAME       = "#505050"
INK             = "#000000"
PAPER           = "#ffffff"

# Share of the area around a tile taken by the top's own cells, and its shade
DENSITY_LEVELS  = (0.10, 0.30, 0.50, 0.70)
DENSITY_FILLS   = ("#e4efdc", "#c3dcb0", "#95c07e", "#5f9a4c")

# Sizes in pixels, and the scale bar in um
MARGIN_PX       = 6
TILE_PX         = 4
LABEL_PX        = 17
NOTE_PX         = 12
LEGEND_PX       = 12
SWATCH_PX       = 12
ROW_PX          = 19
BUMP_PX         = 6
SCALE_BAR_UM    = 50

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PLACEMENT_BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\b.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_floorplan(path):
    """Die, placed components and placement blockages, up to the nets."""
    units = None
    die = None
    components = []
    blockages = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append({"name": unescape(name), "master": master,
                                       "x": int(x) / units, "y": int(y) / units, "orient": orient})
                continue
            if section == "BLOCKAGES":
                if line.startswith("END BLOCKAGES"):
                    section = None
                    continue
                match = PLACEMENT_BLOCKAGE.match(line)
                if match:
                    blockages.append(tuple(int(value) / units for value in match.groups()))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in values[:4])
            elif line.startswith(("COMPONENTS", "BLOCKAGES")):
                section = line.split()[0]
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
    if units is None or die is None:
        raise LayoutError("no UNITS or DIEAREA line in %s" % path)
    return die, components, blockages


def read_bumps(path, pad):
    """Bump centres by rail; feed points within a pad of each other are one bump."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    bumps = {}
    for net, points in sources.items():
        if net not in BUMP_COLORS:
            raise LayoutError("%s: rail %s is neither VDD nor VSS" % (path, net))
        if not points:
            raise LayoutError("%s: no feed points of %s" % (path, net))
        groups = []
        for _, x, y in points:
            for group in groups:
                if abs(x - group[0][0]) <= pad and abs(y - group[0][1]) <= pad:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        bumps[net] = [((min(x for x, _ in group) + max(x for x, _ in group)) / 2,
                       (min(y for _, y in group) + max(y for _, y in group)) / 2) for group in groups]
    return bumps


def sort_components(die, components, blockages, macros, settings):
    """Partition and SRAM boxes, the top's own cells and the keep-out."""
    partition_master = settings["floorplan_partition"]
    sram_master = settings["sram_master"]
    partition_count = int(settings["floorplan_partitions"])

    partitions = []
    srams = []
    cells = []
    for component in components:
        macro = macros.get(component["master"])
        if macro is None:
            raise LayoutError("no LEF size for %s of %s" % (component["master"], component["name"]))
        box = placed_box(component, macro)
        if component["master"] == partition_master:
            partitions.append((component["name"], box))
        elif component["master"] == sram_master:
            srams.append((component["name"], box))
        elif macro["class"] == "CORE" and not NOT_COUNTED.match(component["master"]):
            cells.append(box)

    if len(partitions) != partition_count:
        raise LayoutError("%d instances of %s, expected %d" % (len(partitions), partition_master, partition_count))
    if len(srams) != 9 * partition_count:
        raise LayoutError("%d instances of %s, expected %d" % (len(srams), sram_master, 9 * partition_count))
    if not cells:
        raise LayoutError("no standard cells of the top")

    # The keep-out is the placement blockage at the north-east corner.
    corner = [box for box in blockages if abs(box[2] - die[2]) < 0.01 and abs(box[3] - die[3]) < 0.01]
    if len(corner) != 1:
        raise LayoutError("%d placement blockages at the north-east corner, expected 1" % len(corner))
    return sorted(partitions, key=lambda entry: entry[1][0]), srams, cells, corner[0]


# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------

class Canvas:
    """A painter on an image, with the die mapped to pixels, north up."""

    def __init__(self, die, width, legend_rows):
        self.die = die
        self.scale = (width - 2 * MARGIN_PX) / (die[2] - die[0])
        self.legend_top = MARGIN_PX + (die[3] - die[1]) * self.scale + 8
        self.height = int(round(self.legend_top + legend_rows * ROW_PX + MARGIN_PX))
        self.image = pya.QImage(width, self.height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(PAPER))
        self.painter = pya.QPainter(self.image)

    def x(self, x):
        return MARGIN_PX + (x - self.die[0]) * self.scale

    def y(self, y):
        return MARGIN_PX + (self.die[3] - y) * self.scale

    def rect(self, box):
        return pya.QRectF(self.x(box[0]), self.y(box[3]), (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale)

    def fill(self, rect, fill, frame=None, width=1.0, pattern=None):
        if frame:
            line = pya.QPen(pya.QBrush(pya.QColor(frame)), width)
            line.setJoinStyle(pya.Qt.MiterJoin)
            self.painter.setPen(line)
        else:
            self.painter.setPen(pya.QPen(pya.Qt.NoPen))
        if pattern is None:
            self.painter.setBrush(pya.QBrush(pya.QColor(fill)))
        else:
            self.painter.setBrush(pya.QBrush(pya.QColor(fill), pattern))
        self.painter.drawRect(rect)

    def line(self, x1, y1, x2, y2, width):
        self.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(INK)), width))
        self.painter.drawLine(pya.QLineF(x1, y1, x2, y2))

    def text(self, size, string, x, y, align="left", bold=False, backed=False):
        """Text centred on y; returns its east end."""
        face = pya.QFont("DejaVu Sans")
        face.setPixelSize(size)
        face.setBold(bold)
        metrics = pya.QFontMetricsF(face)
        width = metrics.horizontalAdvance(string)
        left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
        box = pya.QRectF(left, y - metrics.height() / 2, width, metrics.height())
        if backed:
            self.painter.fillRect(box.adjusted(-3, -1, 3, 1), pya.QColor(PAPER))
        self.painter.setFont(face)
        self.painter.setPen(pya.QPen(pya.QColor(INK)))
        self.painter.drawText(box, pya.Qt.AlignCenter.to_i(), string)
        return left + width

    def swatch(self, x, y, fill, frame=None, width=1.0, pattern=None):
        """Legend square at x centred on y; returns where its text starts."""
        rect = pya.QRectF(x, y - SWATCH_PX / 2, SWATCH_PX, SWATCH_PX)
        if pattern is not None:
            self.fill(rect, PAPER)
        self.fill(rect, fill, frame, width, pattern)
        return x + SWATCH_PX + 4

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            raise LayoutError("could not write %s" % path)


# ------------------------------------------------------------------------------
# Layers of the picture
# ------------------------------------------------------------------------------

def draw_density(canvas, cells):
    """Shade of the top's cell area, in tiles of whole pixels."""
    # Each cell counts in the tile under its centre, and a tile takes the
    # share of the 3 by 3 tiles around it, so that single rows do not show.
    tile = TILE_PX / canvas.scale
    die = canvas.die
    area = {}
    for box in cells:
        key = (int(((box[0] + box[2]) / 2 - die[0]) / tile), int((die[3] - (box[1] + box[3]) / 2) / tile))
        area[key] = area.get(key, 0.0) + (box[2] - box[0]) * (box[3] - box[1])

    columns = int((die[2] - die[0]) / tile)
    rows = int((die[3] - die[1]) / tile)
    for column in range(columns):
        for row in range(rows):
            near = sum(area.get((column + step_x, row + step_y), 0.0) for step_x in (-1, 0, 1) for step_y in (-1, 0, 1))
            level = sum(1 for bound in DENSITY_LEVELS if near / (9 * tile * tile) >= bound)
            if level:
                canvas.painter.fillRect(pya.QRect(MARGIN_PX + column * TILE_PX, MARGIN_PX + row * TILE_PX, TILE_PX, TILE_PX),
                                        pya.QColor(DENSITY_FILLS[level - 1]))


def draw_floorplan(canvas, partitions, srams, keepout, bumps):
    for name, box in partitions:
        canvas.fill(canvas.rect(box), PARTITION_FILL, PARTITION_FRAME, 1.5)
    for name, box in srams:
        canvas.fill(canvas.rect(box), SRAM_FILL, SRAM_FRAME)

    canvas.fill(canvas.rect(keepout), PAPER)
    canvas.fill(canvas.rect(keepout), KEEPOUT_COLOR, KEEPOUT_COLOR, 2.0, pya.Qt.BDiagPattern)

    for net, centres in bumps.items():
        for x, y in centres:
            canvas.painter.fillRect(pya.QRectF(canvas.x(x) - BUMP_PX / 2, canvas.y(y) - BUMP_PX / 2, BUMP_PX, BUMP_PX),
                                    pya.QColor(BUMP_COLORS[net]))

    canvas.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    canvas.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(DIE_FRAME)), 1.0))
    canvas.painter.drawRect(canvas.rect(canvas.die))


def draw_labels(canvas, partitions, srams, keepout):
    for name, box in partitions:
        canvas.text(LABEL_PX, name, canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2), "centre", bold=True)

    # The row's end lanes come from the instance names, such as
    # g_lane[12].u_deskew_ram.u_ram.
    row = sorted(srams, key=lambda entry: entry[1][0])
    ends = [re.search(r"lane[^0-9]{0,3}([0-9]+)", name) for name, box in (row[0], row[-1])]
    note = "deskew SRAM row"
    if all(ends):
        note += ", lanes %s to %s" % (ends[0].group(1), ends[1].group(1))
    top = max(box[3] for name, box in srams)
    canvas.text(NOTE_PX, note, canvas.x(row[0][1][0]) + 3, canvas.y(top) - NOTE_PX / 2 - 4, bold=True, backed=True)

    centre_x = canvas.x((keepout[0] + keepout[2]) / 2)
    centre_y = canvas.y((keepout[1] + keepout[3]) / 2)
    canvas.text(NOTE_PX, "PLL", centre_x, centre_y - 0.6 * NOTE_PX, "centre", bold=True, backed=True)
    canvas.text(NOTE_PX, "keep-out", centre_x, centre_y + 0.6 * NOTE_PX, "centre", bold=True, backed=True)


def draw_legend(canvas, settings, bumps):
    first = canvas.legend_top + ROW_PX / 2
    second = first + ROW_PX
    gap = 14

    x = MARGIN_PX
    x = canvas.text(LEGEND_PX, "partition %s" % settings["floorplan_partition"],
                    canvas.swatch(x, first, PARTITION_FILL, PARTITION_FRAME, 1.5), first) + gap
    x = canvas.text(LEGEND_PX, "deskew SRAM %s" % settings["sram_master"],
                    canvas.swatch(x, first, SRAM_FILL, SRAM_FRAME), first) + gap
    x = canvas.text(LEGEND_PX, "PLL keep-out",
                    canvas.swatch(x, first, KEEPOUT_COLOR, KEEPOUT_COLOR, 1.5, pya.Qt.BDiagPattern), first) + gap
    for net in sorted(bumps):
        canvas.painter.fillRect(pya.QRectF(x + (SWATCH_PX - BUMP_PX) / 2, first - BUMP_PX / 2, BUMP_PX, BUMP_PX),
                                pya.QColor(BUMP_COLORS[net]))
        x = canvas.text(LEGEND_PX, "%s bump" % net, x + SWATCH_PX + 4, first) + gap

    x = canvas.text(LEGEND_PX, "top logic, cell area share", MARGIN_PX, second) + 8
    bounds = ["%d" % round(100 * bound) for bound in DENSITY_LEVELS] + ["100%"]
    for level, fill in enumerate(DENSITY_FILLS):
        x = canvas.text(LEGEND_PX, "%s-%s" % (bounds[level], bounds[level + 1]), canvas.swatch(x, second, fill), second) + 10

    east = canvas.x(canvas.die[2])
    west = east - SCALE_BAR_UM * canvas.scale
    canvas.line(west, second, east, second, 1.5)
    canvas.line(west, second - 4, west, second + 4, 1.5)
    canvas.line(east, second - 4, east, second + 4, 1.5)
    canvas.text(LEGEND_PX, "%d um" % SCALE_BAR_UM, west - 6, second, "right")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(design_def, lefs, settings_path, bump_path, bump_pad, width, out):
    settings = read_settings(settings_path)
    macros = read_lef(lefs)
    die, components, blockages = read_floorplan(design_def)
    partitions, srams, cells, keepout = sort_components(die, components, blockages, macros, settings)
    bumps = read_bumps(bump_path, bump_pad) if bump_path else {}

    # The painter must end before its image is released, also after an
    # error, or KLayout crashes on leaving.
    canvas = Canvas(die, width, 2)
    try:
        draw_density(canvas, cells)
        canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        canvas.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        draw_floorplan(canvas, partitions, srams, keepout, bumps)
        draw_labels(canvas, partitions, srams, keepout)
        draw_legend(canvas, settings, bumps)
    except Exception:
        canvas.painter.end()
        raise
    canvas.save(out)

    print("layout_overview: %s, %d x %d px, %d partitions, %d SRAMs, %d cells, %d bumps"
          % (out, width, canvas.height, len(partitions), len(srams), len(cells),
             sum(len(centres) for centres in bumps.values())))


# Arguments arrive as script variables (-rd name=value). The congestion
# picture imports this file for its readers and canvas.
if __name__ == "__main__":
    try:
        main(design_def, lefs.split(), settings, globals().get("bump_points"), float(globals().get("bump_pad", "16")),
             int(globals().get("width", "800")), out)
    except (LayoutError, OSError, KeyError, ValueError, NameError, tomllib.TOMLDecodeError) as error:
        print("layout_overview: %s" % error)
        sys.exit(1)
