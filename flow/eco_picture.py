# Close-up of an engineering change

import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_draw import Canvas, colour, footprint, pen, read_def, read_kit, report

SCRIPT = "eco_picture"

def_path = os.environ["DEF"]
picture_path = os.environ["PICTURE"]
spares = os.environ.get("SPARES", "").split()
nets = os.environ.get("NETS", "").split()
width_px = int(os.environ.get("WIDTH", "1200"))
if not spares and not nets:
    report(SCRIPT, "FAIL set SPARES and NETS to the used spare cells and the changed nets")
    sys.exit(1)

# Read the changed nets' wires
sizes, widths = read_kit()
design = read_def(def_path, widths, route_nets=set(nets))
scale = design.scale
missing = [name for name in spares if name not in design.components] + \
    [name for name in nets if name not in design.pins]
if missing:
    report(SCRIPT, f"FAIL not in {def_path}: {' '.join(missing)}")
    sys.exit(1)
report(SCRIPT, f"read {len(design.components)} components from {def_path}")
die = pya.Polygon([pya.Point(x, y) for x, y in design.outline]).bbox()


def um(value):
    return int(round(float(value) * scale))


def bounds(boxes, margin):
    return [min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin]


def grow(window, least_width, least_height):
    """Grow a window about its centre to a least size and to that aspect,
    then move it inside the die."""
    width = max(window[2] - window[0], least_width, (window[3] - window[1]) * least_width // least_height)
    height = max(window[3] - window[1], least_height, width * least_height // least_width)
    centre_x, centre_y = (window[0] + window[2]) // 2, (window[1] + window[3]) // 2
    window = [centre_x - width // 2, centre_y - height // 2, centre_x + width // 2, centre_y + height // 2]
    shift_x = max(0, die.left - window[0]) - max(0, window[2] - die.right)
    shift_y = max(0, die.bottom - window[1]) - max(0, window[3] - die.top)
    return [window[0] + shift_x, window[1] + shift_y, window[2] + shift_x, window[3] + shift_y]


def inside(box, window):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def describe(window):
    return "x {:.1f} to {:.1f} um, y {:.1f} to {:.1f} um".format(
        window[0] / scale, window[2] / scale, window[1] / scale, window[3] / scale)


# Size the windows: the whole change with a margin, and a detail about the spares
spare_boxes = [footprint(sizes, *design.components[name], scale) for name in spares]
boxes = [box for name in nets for layer, box in design.wires.get(name, [])] + spare_boxes
if not boxes:
    report(SCRIPT, f"FAIL no wires on {' '.join(nets)} in {def_path}")
    sys.exit(1)
if "WINDOW" in os.environ:
    window = [um(value) for value in os.environ["WINDOW"].split()]
else:
    least = [um(value) for value in os.environ.get("MIN_WINDOW", "60 40").split()]
    window = grow(bounds(boxes, um(os.environ.get("MARGIN", "4"))), *least)
detail_size = [um(value) for value in os.environ.get("DETAIL_WINDOW", "14 5").split()]
detail = grow(bounds(spare_boxes or boxes, um(1)), *detail_size) if detail_size[0] else None
report(SCRIPT, f"change window {describe(window)}")
if detail:
    report(SCRIPT, f"detail window {describe(detail)}")

# Read every wire in the windows
design = read_def(def_path, widths, route_nets=set(nets), route_window=window)
report(SCRIPT, f"read {sum(len(wires) for wires in design.wires.values())} wires in the window")

# Give each changed net a strong colour, and grey the rest
strong = [0xe41a1c, 0x1f5fd6, 0x12a312, 0x9b30c8, 0xff7f00, 0x00a5a5, 0xc2185b, 0x8b5a00]
net_colours = {net: colour(strong[index % len(strong)]) for index, net in enumerate(nets)}
connected = {name for net in nets for name, pin in design.pins[net]}
USED_SPARE = (colour(0xffc400), colour(0x000000))
UNUSED_SPARE = (colour(0xfff4c2), colour(0xc9a21c))
CONNECTED = (colour(0xcfcfcf), colour(0x303030))
OTHER_CELL = (colour(0xf8f8f8, 170), colour(0xb4b4b4))
OTHER_WIRE = colour(0xd8d8d8)


def short(master):
    return re.sub(r"_ASAP7_\w+$", "", master)


def within(box, window):
    return window is not None and window[0] <= box[0] and box[2] <= window[2] \
        and window[1] <= box[1] and box[3] <= window[3]


def draw(canvas, close, detail=None):
    """Draw the change over greyed cells and wires. Names of what lies wholly
    in the detail window are left to the detail."""
    painter = canvas.painter
    view = canvas.window
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    canvas.fill(view, colour(0xe0e0e0))
    canvas.polygon(design.outline, colour(0xffffff), colour(0x222222), 2.0)

    # Draw other wires under the cells
    for net, wires in design.wires.items():
        if net not in nets:
            for layer, box in wires:
                if inside(box, view):
                    canvas.fill(box, OTHER_WIRE, least=1.0)

    # Draw cells and macros
    macros = []
    spare_cells = []
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")) or name in spares:
            continue
        box = footprint(sizes, master, x, y, orient, canvas.scale)
        if not inside(box, view):
            continue
        if master.startswith("fakeram"):
            canvas.frame(box, colour(0xe8e4d8), colour(0x8a8470), 2.0)
            macros.append((name, master, box))
        elif name.startswith("spare_"):
            canvas.frame(box, *UNUSED_SPARE, 1.0)
            spare_cells.append(box)
        elif name in connected:
            canvas.frame(box, *CONNECTED, 1.5)
        else:
            canvas.frame(box, *OTHER_CELL, 0.8)

    # Draw used spares and changed nets
    for box in spare_boxes:
        canvas.frame(box, *USED_SPARE, 2.5, least=6.0)
    for net in nets:
        fill = net_colours[net]
        for layer, box in design.wires.get(net, []):
            canvas.fill(box, fill, least=4.0)
        for via, x, y in design.vias.get(net, []):
            half = um(0.02)
            canvas.frame((x - half, y - half, x + half, y + half), fill, colour(0x000000), 1.0, least=7.0)

    # Keep names off the spares and the changed wires
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    for box in spare_boxes + spare_cells:
        canvas.taken.append(canvas.rect(box, least=6.0))
    for net in nets:
        for layer, box in design.wires.get(net, []):
            canvas.taken.append(canvas.rect(box, least=4.0))
        for via, x, y in design.vias.get(net, []):
            canvas.taken.append(canvas.rect((x, y, x, y), least=7.0))

    # Name the macros
    for name, master, box in macros:
        clipped = (max(box[0], view[0]), max(box[1], view[1]), min(box[2], view[2]), min(box[3], view[3]))
        rect = canvas.rect(clipped)
        words = f"{re.sub(r'(\.g_macro)?\.u_macro$', '', name)} ({master})"
        if Canvas.text_size(words, Canvas.font(15, italic=True))[0] < rect.width - 10 and rect.height > 30:
            canvas.text(words, rect.center().x, rect.center().y, Canvas.font(15, italic=True),
                        colour(0x6a6450), anchor="centre")

    # Name used spares, changed nets and their cells
    for name, box in zip(spares, spare_boxes):
        rect = canvas.rect(box, least=6.0)
        words = f"{name} ({short(design.components[name][0])})"
        if canvas.label(words, (rect.center().x, rect.top), Canvas.font(19, bold=True), colour(0x000000),
                        colour(0xffffff), leader=colour(0x000000),
                        distances=(14, 30, 50, 70, 95, 120, 150)) is None:
            report(SCRIPT, f"no room for the name of {name}")
    for net in nets:
        wires = [box for layer, box in design.wires.get(net, []) if inside(box, view)]
        if not wires or all(within(box, detail) for box in wires):
            continue
        longest = max(wires, key=lambda box: max(box[2] - box[0], box[3] - box[1]))
        anchor = canvas.point((max(longest[0], view[0]) + min(longest[2], view[2])) // 2,
                              (max(longest[1], view[1]) + min(longest[3], view[3])) // 2)
        if canvas.label(net, anchor, Canvas.font(18, bold=True), net_colours[net], colour(0xffffff),
                        leader=net_colours[net],
                        distances=(10, 22, 36, 52, 70, 92, 120, 150)) is None:
            report(SCRIPT, f"no room for the name of {net}")
    for name in sorted(connected - set(spares)):
        if name not in design.components or (name.startswith("spare_") and not close):
            continue
        master = design.components[name][0]
        box = footprint(sizes, *design.components[name], canvas.scale)
        if not inside(box, view) or within(box, detail):
            continue
        rect = canvas.rect(box)
        words = name.replace("\\", "") + (f" ({short(master)})" if close else "")
        canvas.label(words, (rect.center().x, rect.center().y), Canvas.font(14 if close else 13),
                     colour(0x303030), colour(0xffffff), leader=colour(0x808080),
                     distances=(12, 24, 38, 54, 72, 92, 115))


# Draw the whole change
change = Canvas(window, width_px, scale)
draw(change, close=False, detail=detail)
if detail:
    change.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    change.frame(detail, None, colour(0x000000), 2.0)
report(SCRIPT, f"drew the change, {change.image.width()} x {change.image.height()} pixels")

# Draw the detail at the spares
panels = [(f"Whole change, {describe(window)}", change)]
if detail:
    close = Canvas(detail, width_px, scale)
    draw(close, close=True)
    panels.append((f"Detail at the used spares (black frame above), {describe(detail)}", close))
    report(SCRIPT, f"drew the detail, {close.image.width()} x {close.image.height()} pixels")

# Lay out the key: one row of nets or more, then one of symbols
key_font = Canvas.font(15)
key_rows = [[]]
x = 14
for net in nets:
    width = Canvas.text_size(net, key_font)[0]
    if key_rows[-1] and x + 34 + width > width_px - 14:
        key_rows.append([])
        x = 14
    key_rows[-1].append((x, net))
    x += 34 + width + 24
key_height = 52 + 22 * len(key_rows) + 22
caption_height = 30
height = key_height + sum(caption_height + canvas.image.height() for caption, canvas in panels)

# Join title, key and panels
page = Canvas((0, 0, width_px, height), width_px, 1)
painter = page.painter
title = os.environ.get("TITLE", f"Engineering change in {os.path.basename(def_path)}")
page.text(title, 14, 20, Canvas.font(20, bold=True), colour(0x111111))
y = 52
for row in key_rows:
    for x, net in row:
        painter.fillRect(pya.QRectF(x, y - 2.5, 26, 5), net_colours[net])
        page.text(net, x + 34, y, key_font, colour(0x111111))
    y += 22
x, y = 14, y + 6
for (fill, line), words in ((USED_SPARE, "used spare"), (UNUSED_SPARE, "unused spare"),
                            (CONNECTED, "cell on a changed net"), (OTHER_CELL, "other cell")):
    painter.setPen(pen(line, 1.5))
    painter.setBrush(pya.QBrush(fill))
    painter.drawRect(pya.QRectF(x, y - 7, 26, 14))
    page.text(words, x + 34, y, key_font, colour(0x111111))
    x += 34 + Canvas.text_size(words, key_font)[0] + 24
painter.fillRect(pya.QRectF(x, y - 2.5, 26, 5), OTHER_WIRE)
page.text("other wire", x + 34, y, key_font, colour(0x111111))
y = key_height
for caption, canvas in panels:
    canvas.painter.end()
    painter.fillRect(pya.QRectF(0, y, width_px, 2), colour(0x222222))
    page.text(caption, 14, y + caption_height / 2 + 1, Canvas.font(16, bold=True), colour(0x111111))
    painter.drawImage(0, y + caption_height, canvas.image)
    pixels_per_um = scale * canvas.pixels_per_unit
    bar_length = next(length for length in (20, 10, 5, 2, 1) if length * pixels_per_um <= width_px / 6)
    left = width_px - bar_length * pixels_per_um - 80
    page.scale_bar(left, y + caption_height / 2, bar_length, key_font, colour(0x111111), pixels_per_um)
    y += caption_height + canvas.image.height()
page.save(picture_path)
report(SCRIPT, f"wrote {picture_path}")
