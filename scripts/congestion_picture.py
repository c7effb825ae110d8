# ==============================================================================
# congestion_picture.py : global-route congestion over the top's floorplan
# ==============================================================================
"""Draws every congested gcell of the router's report over the floorplan.

Runs in KLayout, like layout_overview.py, whose readers and canvas it takes:
    QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/congestion_picture.py \
        -rd report=build/top/global_route.congestion.rpt -rd design_def=build/top/placed.def \
        -rd lefs="TECH.lef CELLS.lef ..." -rd settings=flow/settings_top.tcl \
        -rd width=1200 -rd out=doc/images/fecrx_congestion.png
The picture is generated; edit this script, not the PNG.
"""

import hashlib
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import read_lef, read_settings
from layout_overview import (INK, LEGEND_PX, MARGIN_PX, PAPER, ROW_PX, SWATCH_PX, Canvas, LayoutError,
                             read_floorplan, sort_components)


# ------------------------------------------------------------------------------
# Style
# ------------------------------------------------------------------------------

PARTITION_FILL  = "#edf1f6"
PARTITION_FRAME = "#a9bccf"
SRAM_FILL       = "#f8eadb"
SRAM_FRAME      = "#d8b48e"
KEEPOUT_COLOR   = "#e2b3ad"
DIE_FRAME       = "#8a8a8a"
FAINT_INK       = "#9a9a9a"

# Fill by overflow in tracks: 1, 2, 3, and 4 or more
RAMPS = {
    "Horizontal": ("#fec44f", "#fe9929", "#d95f0e", "#7f2704"),
    "Vertical":   ("#9ecae1", "#4292c6", "#08519c", "#3f007d"),
}

TITLE_PX        = 20
TICK_ROW_PX     = 18
TICK_UM         = 50
BOX_MIN_PX      = 3
PANEL_LABEL_PX  = 14
CAPTION_PX      = 12


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

ENTRY_TYPE = re.compile(r"^violation type:\s+(Horizontal|Vertical) congestion\s*$")
SOURCES    = re.compile(r"^\s+srcs:((?:\s+net:\S+)*)\s*$")
COMMENT    = re.compile(r"^\s+comment:\s+capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)\s*$")
BOX        = re.compile(r"^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)"
                        r"\s+on Layer\s+\S+\s*$")


def read_report(path, die):
    """Congested gcells: direction, box in um, capacity, usage, overflow, nets."""
    # The congestion figure is the sum of each layer's excess in the gcell's
    # direction, so it can exceed usage minus capacity where one layer still
    # has free tracks. Its total is the overflow that the router's log gives.
    steps = (("srcs", SOURCES), ("comment", COMMENT), ("bbox", BOX))
    gcells = []
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            if not line.strip():
                continue
            match = ENTRY_TYPE.match(line)
            if match:
                if entry is not None:
                    raise LayoutError("%s: entry ends before its %s line" % (where, steps[entry["step"]][0]))
                entry = {"direction": match.group(1), "step": 0}
                continue
            if entry is None:
                raise LayoutError("%s: unparsed line: %s" % (where, line.strip()))
            name, pattern = steps[entry["step"]]
            match = pattern.match(line)
            if not match:
                raise LayoutError("%s: expected the %s line, found: %s" % (where, name, line.strip()))
            if name == "srcs":
                entry["nets"] = re.findall(r"net:(\S+)", match.group(1))
            elif name == "comment":
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
                if entry["overflow"] < max(1, entry["usage"] - entry["capacity"]):
                    raise LayoutError("%s: congestion %d with capacity %d and usage %d"
                                      % (where, entry["overflow"], entry["capacity"], entry["usage"]))
            else:
                box = tuple(float(value) for value in match.groups())
                if not (die[0] - 0.01 <= box[0] < box[2] <= die[2] + 0.01 and die[1] - 0.01 <= box[1] < box[3] <= die[3] + 0.01):
                    raise LayoutError("%s: gcell (%g, %g) - (%g, %g) is not inside the die" % ((where,) + box))
                entry["box"] = box
                del entry["step"]
                gcells.append(entry)
                entry = None
                continue
            entry["step"] += 1
    if entry is not None:
        raise LayoutError("%s: last entry ends before its %s line" % (path, steps[entry["step"]][0]))
    return gcells


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def level(overflow):
    return min(overflow, 4) - 1


def tally(gcells, direction):
    chosen = [gcell for gcell in gcells if gcell["direction"] == direction]
    counts = [0, 0, 0, 0]
    for gcell in chosen:
        counts[level(gcell["overflow"])] += 1
    return len(chosen), sum(gcell["overflow"] for gcell in chosen), counts


# ------------------------------------------------------------------------------
# Canvas
# ------------------------------------------------------------------------------

class PanelCanvas(Canvas):
    """The overview's canvas with the die drawn once per panel, one above the other."""

    def __init__(self, die, width, panels, legend_rows):
        self.die = die
        self.scale = (width - 2 * MARGIN_PX) / (die[2] - die[0])
        self.panel_px = (die[3] - die[1]) * self.scale
        step = TITLE_PX + self.panel_px + TICK_ROW_PX
        self.tops = [MARGIN_PX + TITLE_PX + index * step for index in range(panels)]
        self.top = self.tops[0]
        self.legend_top = MARGIN_PX + panels * step + 4
        self.height = int(round(self.legend_top + legend_rows * ROW_PX + MARGIN_PX))
        self.image = pya.QImage(width, self.height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor(PAPER))
        self.painter = pya.QPainter(self.image)

    def y(self, y):
        return self.top + (self.die[3] - y) * self.scale

    def label(self, size, string, x, y, color, align="centre"):
        face = pya.QFont("DejaVu Sans")
        face.setPixelSize(size)
        metrics = pya.QFontMetricsF(face)
        width = metrics.horizontalAdvance(string)
        left = {"left": x, "centre": x - width / 2, "right": x - width}[align]
        self.painter.setFont(face)
        self.painter.setPen(pya.QPen(pya.QColor(color)))
        self.painter.drawText(pya.QRectF(left, y - metrics.height() / 2, width, metrics.height()),
                              pya.Qt.AlignCenter.to_i(), string)


# ------------------------------------------------------------------------------
# Layers of the picture
# ------------------------------------------------------------------------------

def draw_floorplan(canvas, partitions, srams, keepout):
    for name, box in partitions:
        canvas.fill(canvas.rect(box), PARTITION_FILL, PARTITION_FRAME, 1.0)
        canvas.label(PANEL_LABEL_PX, name, canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2), FAINT_INK)
    for name, box in srams:
        canvas.fill(canvas.rect(box), SRAM_FILL, SRAM_FRAME, 0.8)
    canvas.fill(canvas.rect(keepout), KEEPOUT_COLOR, KEEPOUT_COLOR, 1.0, pya.Qt.BDiagPattern)

    canvas.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    canvas.painter.setPen(pya.QPen(pya.QBrush(pya.QColor(DIE_FRAME)), 1.0))
    canvas.painter.drawRect(canvas.rect(canvas.die))


def draw_gcells(canvas, gcells, direction):
    # Worst gcells last, so that they stay on top where boxes meet.
    chosen = sorted((gcell for gcell in gcells if gcell["direction"] == direction), key=lambda gcell: gcell["overflow"])
    for gcell in chosen:
        box = gcell["box"]
        width = max(BOX_MIN_PX, (box[2] - box[0]) * canvas.scale)
        height = max(BOX_MIN_PX, (box[3] - box[1]) * canvas.scale)
        centre_x = canvas.x((box[0] + box[2]) / 2)
        centre_y = canvas.y((box[1] + box[3]) / 2)
        canvas.painter.fillRect(pya.QRectF(centre_x - width / 2, centre_y - height / 2, width, height),
                                pya.QColor(RAMPS[direction][level(gcell["overflow"])]))


def draw_ticks(canvas):
    base = canvas.y(canvas.die[1])
    position = 0
    while position <= canvas.die[2]:
        x = canvas.x(position)
        canvas.line(x, base, x, base + 4, 1.0)
        canvas.label(LEGEND_PX - 2, "%d" % position, x, base + 4 + TICK_ROW_PX / 2 - 2, INK,
                     "left" if position == 0 else "centre")
        position += TICK_UM
    canvas.label(LEGEND_PX - 2, "x in um", canvas.x(canvas.die[2]), base + 4 + TICK_ROW_PX / 2 - 2, INK, "right")


def draw_panel(canvas, index, direction, gcells, partitions, srams, keepout):
    canvas.top = canvas.tops[index]
    count, overflow, _ = tally(gcells, direction)
    canvas.text(LEGEND_PX + 1, "%s congestion: %d gcells, overflow %d tracks" % (direction, count, overflow),
                MARGIN_PX, canvas.top - TITLE_PX / 2, bold=True)
    draw_floorplan(canvas, partitions, srams, keepout)
    draw_gcells(canvas, gcells, direction)
    draw_ticks(canvas)


def draw_legend(canvas, gcells, report, design_def, settings):
    row = canvas.legend_top + ROW_PX / 2
    for direction in ("Horizontal", "Vertical"):
        count, overflow, counts = tally(gcells, direction)
        x = canvas.text(LEGEND_PX, "%s: %d gcells, overflow %d." % (direction, count, overflow), MARGIN_PX, row) + 10
        x = canvas.text(LEGEND_PX, "Overflow (gcells)", x, row) + 8
        for step, fill in enumerate(RAMPS[direction]):
            name = "4+" if step == 3 else "%d" % (step + 1)
            x = canvas.text(LEGEND_PX, "%s (%d)" % (name, counts[step]), canvas.swatch(x, row, fill), row) + 10
        row += ROW_PX

    x = canvas.text(LEGEND_PX, "partition %s" % settings["floorplan_partition"],
                    canvas.swatch(MARGIN_PX, row, PARTITION_FILL, PARTITION_FRAME), row) + 14
    x = canvas.text(LEGEND_PX, "deskew SRAM %s" % settings["sram_master"],
                    canvas.swatch(x, row, SRAM_FILL, SRAM_FRAME), row) + 14
    canvas.text(LEGEND_PX, "PLL keep-out", canvas.swatch(x, row, KEEPOUT_COLOR, KEEPOUT_COLOR, 1.0, pya.Qt.BDiagPattern), row)
    row += ROW_PX

    canvas.label(CAPTION_PX, "Source: %s (sha256 %s), %d gcells with %d tracks of overflow, outlines from %s"
                 % (os.path.basename(report), digest(report)[:12], len(gcells),
                    sum(gcell["overflow"] for gcell in gcells), os.path.basename(design_def)),
                 MARGIN_PX, row, INK, "left")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main(report, design_def, lefs, settings_path, width, out):
    settings = read_settings(settings_path)
    macros = read_lef(lefs)
    die, components, blockages = read_floorplan(design_def)
    partitions, srams, _, keepout = sort_components(die, components, blockages, macros, settings)
    gcells = read_report(report, die)

    # The painter must end before its image is released, also after an
    # error, or KLayout crashes on leaving.
    canvas = PanelCanvas(die, width, 2, 4)
    try:
        canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        canvas.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
        for index, direction in enumerate(("Horizontal", "Vertical")):
            draw_panel(canvas, index, direction, gcells, partitions, srams, keepout)
        draw_legend(canvas, gcells, report, design_def, settings)
    except Exception:
        canvas.painter.end()
        raise
    canvas.save(out)

    summary = ", ".join("%s %d gcells overflow %d" % ((direction,) + tally(gcells, direction)[:2])
                        for direction in ("Horizontal", "Vertical"))
    print("congestion_picture: %s, %d x %d px, %s" % (out, width, canvas.height, summary))


# Arguments arrive as script variables (-rd name=value).
try:
    main(report, design_def, lefs.split(), settings, int(globals().get("width", "1200")), out)
except (LayoutError, OSError, KeyError, ValueError, NameError) as error:
    print("congestion_picture: %s" % error)
    sys.exit(1)
