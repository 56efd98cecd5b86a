# Layout overview by unit

import os
import re
import sys
from collections import Counter, defaultdict

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_draw import Canvas, colour, footprint, pen, read_def, read_kit, report

SCRIPT = "layout_overview"
REPAIR = "clock tree and repair"
SPARES = "spares"
OTHER = "other units"
UNTRACED = "logic not traced"

# Read the kit and the layout
def_path = os.environ["DEF"]
picture_path = os.environ["PICTURE"]
sizes = read_kit()[0]
design = read_def(def_path)
scale = design.scale
report(SCRIPT, f"read {len(design.components)} components and {len(design.pins)} nets from {def_path}")


# Group the cells by the first part of their names
split_units = os.environ.get("SPLIT_UNITS", "u_tracker.u_issue_filter u_slot_filter.u_score_table "
                             "u_slot_filter.u_recent_table").split()


def unit_of(name):
    for unit in split_units:
        if name.startswith(unit + "."):
            return unit.split(".")[-1]
    return name.split(".")[0]


macros = []
groups = {}
for name, (master, x, y, orient) in design.components.items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("FILLER", "TAP_")):
        continue
    if master.startswith("fakeram"):
        macros.append(name)
    elif name.startswith("spare_"):
        groups[name] = SPARES
    elif name.startswith("u_"):
        groups[name] = unit_of(name)
    elif re.fullmatch(r"_\d+_", name):
        groups[name] = None
    else:
        groups[name] = REPAIR

# Trace unnamed logic to the unit that most of its neighbours belong to. Nets
# of more than 16 pins are left out, because clock, reset and scan enable
# would tie every unit together.
neighbours = defaultdict(list)
for pins in design.pins.values():
    if len(pins) > 16:
        continue
    names = [name for name, pin in pins]
    for name in names:
        if name in groups and groups[name] is None:
            neighbours[name].extend(other for other in names if other != name)
for round_number in range(1, 13):
    changes = {}
    for name, others in neighbours.items():
        if groups[name] is not None:
            continue
        votes = Counter(groups.get(other) for other in others)
        for skip in (None, REPAIR, SPARES):
            votes.pop(skip, None)
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    groups.update(changes)
    if not changes:
        break
counts = Counter(unit if unit is not None else UNTRACED for unit in groups.values())
report(SCRIPT, f"traced unnamed logic in {round_number} rounds, {counts[UNTRACED]} cells left")

# Fold units too small to see into one group
smallest = int(os.environ.get("SMALLEST_UNIT", "40"))
for unit, count in list(counts.items()):
    if unit not in (REPAIR, SPARES, UNTRACED) and count < smallest:
        for name, group in groups.items():
            if group == unit:
                groups[name] = OTHER
        counts[OTHER] += counts.pop(unit)
units = sorted(unit for unit in counts if unit not in (REPAIR, SPARES, OTHER, UNTRACED))
report(SCRIPT, "cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in units))

# Pick colours that differ between neighbours
unit_colours = {"u_tracker": 0x4e79a7, "u_tlb": 0x9c755f, "u_score_table": 0x76b7b2, "u_recent_table": 0xff9da7,
                "u_slot_filter": 0xedc948, "u_fill_scan": 0xb07aa1, "u_cand_queue": 0xf28e2b,
                "u_issue_filter": 0xe15759, "u_counters": 0x59a14f, "u_bist": 0x17becf, "u_ctrl": 0xc21fc2}
palette = [0x393b79, 0x8c6d31, 0x637939, 0x843c39, 0x7b4173, 0x3182bd]
colours = {}
for unit in units:
    colours[unit] = unit_colours.get(unit, palette[len(colours) % len(palette)])
colours.update({OTHER: 0x555555, REPAIR: 0xb4b4b4, UNTRACED: 0xdedede, SPARES: 0x000000})

# Open a canvas, with room for the legend in the notch or beside the die
die = pya.Polygon([pya.Point(x, y) for x, y in design.outline])
die_box = die.bbox()
notch = pya.Region(die_box) - pya.Region(die)
if notch.is_empty():
    legend_corner = pya.Point(die_box.right + 4 * scale, die_box.top)
    legend_width = 125 * scale
else:
    legend_corner = pya.Point(max(notch.each(), key=lambda polygon: polygon.area()).bbox().left, die_box.top)
    legend_width = 0
margin = 2 * scale
window = (die_box.left - margin, die_box.bottom - margin, die_box.right + margin + legend_width,
          die_box.top + margin)
canvas = Canvas(window, int(os.environ.get("WIDTH", "1400")), scale)
painter = canvas.painter
report(SCRIPT, f"drawing {canvas.image.width()} x {canvas.image.height()} pixels")

# Draw the die
canvas.polygon(design.outline, colour(0xffffff), None)

# Draw repair cells first, then units
order = [UNTRACED, REPAIR] + units + [OTHER]
positions = defaultdict(list)
painter.setRenderHint(pya.QPainter.Antialiasing, False)
for unit in order:
    fill = colour(colours[unit])
    for name, group in groups.items():
        if (group if group is not None else UNTRACED) != unit:
            continue
        box = footprint(sizes, *design.components[name], scale)
        canvas.fill(box, fill, least=2.2)
        positions[unit].append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
for name, group in groups.items():
    if group == SPARES:
        box = footprint(sizes, *design.components[name], scale)
        canvas.fill(box, colour(colours[SPARES]), least=4.0)
report(SCRIPT, f"drew {len(groups)} cells")


# Draw and name the macros
def fit_lines(parts, length, font_size):
    font = Canvas.font(font_size, bold=True)
    lines = []
    for part in parts:
        joined = f"{lines[-1]}.{part}" if lines else part
        if lines and Canvas.text_size(joined, font)[0] <= length:
            lines[-1] = joined
        else:
            lines.append(part)
    return lines


macro_rects = []
for name in sorted(macros):
    master = design.components[name][0]
    box = footprint(sizes, *design.components[name], scale)
    rect = canvas.rect(box)
    macro_rects.append(rect)
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    canvas.frame(box, colour(0xf4f1e6), colour(0x222222), 2.0)
    parts = re.sub(r"(\.g_macro)?\.u_macro$", "", name).split(".")
    for vertical in (False, True):
        length, breadth = (rect.height, rect.width) if vertical else (rect.width, rect.height)
        for font_size in range(16, 8, -1):
            lines = fit_lines(parts, length - 10, font_size)
            pitch = font_size * 1.3
            widest = max(Canvas.text_size(line, Canvas.font(font_size, True))[0] for line in lines + [master])
            if widest <= length - 10 and pitch * (len(lines) + 1) <= breadth - 6:
                break
        if font_size >= 12:
            break
    painter.save()
    painter.translate(rect.center())
    if vertical:
        painter.rotate(-90)
    first = -pitch * len(lines) / 2
    for index, line in enumerate(lines):
        canvas.text(line, 0, first + index * pitch, Canvas.font(font_size, True), colour(0x111111),
                    anchor="centre")
    canvas.text(master, 0, first + len(lines) * pitch, Canvas.font(font_size - 1, italic=True),
                colour(0x555555), anchor="centre")
    painter.restore()
canvas.taken.extend(macro_rects)
report(SCRIPT, f"drew {len(macros)} macros")

# Draw the outline over edge cells
painter.setRenderHint(pya.QPainter.Antialiasing, True)
canvas.polygon(design.outline, None, colour(0x111111), 3.0)

# Name each unit where it is densest
step = 4 * scale
label_font = Canvas.font(17, bold=True)
for unit in sorted(units, key=lambda unit: -counts[unit]):
    density = Counter()
    for x, y in positions[unit]:
        density[(x - die_box.left) // step, (y - die_box.bottom) // step] += 1
    smooth = Counter()
    for (column, row), count in density.items():
        for dx in (-2, -1, 0, 1, 2):
            for dy in (-1, 0, 1):
                smooth[column + dx, row + dy] += count
    width, height = Canvas.text_size(unit, label_font)
    for (column, row), count in smooth.most_common(600):
        x = die_box.left + int((column + 0.5) * step)
        y = die_box.bottom + int((row + 0.5) * step)
        px, py = canvas.point(x, y)
        rect = pya.QRectF(px - width / 2 - 6, py - height / 2 - 3, width + 12, height + 6)
        corners = [(rect.left, rect.top), (rect.right, rect.top),
                   (rect.left, rect.bottom), (rect.right, rect.bottom)]
        inside = all(die.inside(pya.Point(int(window[0] + cx / canvas.pixels_per_unit),
                                          int(window[3] - cy / canvas.pixels_per_unit))) for cx, cy in corners)
        if not inside or not canvas.free(rect, 4.0):
            continue
        painter.setRenderHint(pya.QPainter.Antialiasing, True)
        painter.setPen(pen(colour(colours[unit]), 3.0))
        painter.setBrush(pya.QBrush(colour(0xffffff, 230)))
        painter.drawRoundedRect(rect, 5, 5)
        canvas.text(unit, px, py, label_font, colour(0x111111), anchor="centre")
        canvas.taken.append(rect)
        break
    else:
        report(SCRIPT, f"no room for the name of {unit}")

# Add title and legend
left, top = canvas.point(legend_corner.x, legend_corner.y)
left, top = left + 28, top + 28
design_top = os.environ.get("TOP", "glomma_cdp")
title = os.environ.get("TITLE", f"{design_top} by unit, from {os.path.basename(def_path)}")

# Shrink the title's font where the legend beside a wide die is too narrow
title_size = 22
while title_size > 12 and left + Canvas.text_size(title, Canvas.font(title_size, bold=True))[0] > canvas.image.width() - 8:
    title_size -= 1
canvas.text(title, left, top + 10, Canvas.font(title_size, bold=True), colour(0x111111))
y = top + 60
entries = [(unit, f"{unit}", f"{counts[unit]}") for unit in units]
if OTHER in counts:
    entries.append((OTHER, OTHER, f"{counts[OTHER]}"))
entries += [(REPAIR, REPAIR, f"{counts[REPAIR]}"), (SPARES, SPARES, f"{counts[SPARES]}")]
if counts[UNTRACED]:
    entries.append((UNTRACED, UNTRACED, f"{counts[UNTRACED]}"))
entry_font = Canvas.font(16)
painter.setRenderHint(pya.QPainter.Antialiasing, False)
canvas.text("cells", left + 320 - Canvas.text_size("cells", Canvas.font(14, italic=True))[0], y - 22,
            Canvas.font(14, italic=True), colour(0x555555))
for unit, words, number in entries:
    painter.fillRect(pya.QRectF(left, y - 8, 22, 16), colour(colours[unit]))
    canvas.text(words, left + 34, y, entry_font, colour(0x111111))
    width = Canvas.text_size(number, entry_font)[0]
    canvas.text(number, left + 320 - width, y, entry_font, colour(0x111111))
    y += 25
painter.setPen(pen(colour(0x222222), 2.0))
painter.setBrush(pya.QBrush(colour(0xf4f1e6)))
painter.drawRect(pya.QRectF(left, y - 8, 22, 16))
canvas.text("SRAM macro", left + 34, y, entry_font, colour(0x111111))
y += 40
note_font = Canvas.font(14, italic=True)
for line in ("Cells named _N_ take the unit of the cells they",
             "drive or are driven by. Fill, decap and tap cells",
             "and the supply grid are left out."):
    canvas.text(line, left, y, note_font, colour(0x444444))
    y += 20
canvas.scale_bar(left, y + 24, 20, Canvas.font(15), colour(0x111111))

canvas.save(picture_path)
report(SCRIPT, f"wrote {picture_path}")
