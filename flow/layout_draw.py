# Layout reading and drawing for pictures

import os
import re
import time

import pya

START = time.time()


def report(script, message):
    print(f"{script}: {message} ({time.time() - START:.0f} s)", flush=True)


def read_kit():
    """Cell sizes and routing layer widths, in um, from the kit's LEF."""
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    kinds = os.environ.get("MACRO_KINDS", "fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256").split()
    names += [f"{kind}.lef" for kind in kinds]
    sizes = {}
    widths = {}
    for name in names:
        macro = None
        layer = None
        with open(os.path.join(folder, name)) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, layer = words[1], None
                elif words[0] == "LAYER" and macro is None:
                    layer = words[1]
                elif words[0] == "END" and words[1] == layer:
                    layer = None
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "WIDTH" and layer and layer not in widths:
                    widths[layer] = float(words[1])
    return sizes, widths


class Design:
    """What a picture needs from a DEF: outline, placements, net pins and wires."""

    def __init__(self):
        self.scale = 1000
        self.outline = []
        self.components = {}
        self.pins = {}
        self.wires = {}
        self.vias = {}


def read_def(path, widths=None, route_nets=None, route_window=None):
    """Read a DEF. Wires are kept, as (layer, box) in DEF units, for the nets
    in route_nets and for every wire that touches route_window (x0, y0, x1,
    y1); vias as (name, x, y) likewise."""
    design = Design()
    widths = widths or {}
    section = None
    statement = []
    net = None
    layer = None
    header = False
    keep_all = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design.scale = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.outline = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # Read placements
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                for keyword in ("PLACED", "FIXED"):
                    if keyword in statement:
                        index = statement.index(keyword)
                        design.components[statement[1]] = (
                            statement[2], int(statement[index + 2]), int(statement[index + 3]),
                            statement[index + 5])
                statement = []
                continue

            # Read net pins, then wires
            if words[0] == "-":
                net = words[1]
                design.pins[net] = []
                header = True
                layer = None
                keep_all = route_nets is not None and net in route_nets
            index = 0
            if header:
                while index < len(words):
                    word = words[index]
                    if word == "(" and words[index + 1] != "PIN":
                        design.pins[net].append((words[index + 1], words[index + 2]))
                        index += 4
                        continue
                    if word in ("+", ";"):
                        header = False
                        break
                    index += 1
            if header or (route_window is None and not keep_all):
                continue
            points = []
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                    layer = words[index + 1]
                    points = []
                    index += 2
                    continue
                if word == "(":
                    x = words[index + 1]
                    y = words[index + 2]
                    x = int(x) if x != "*" else points[-1][0]
                    y = int(y) if y != "*" else points[-1][1]
                    points.append((x, y))
                    index += 3
                    while words[index] != ")":
                        index += 1
                    index += 1
                    if len(points) >= 2:
                        half = int(widths.get(layer, 0.02) * design.scale / 2)
                        (x0, y0), (x1, y1) = points[-2], points[-1]
                        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                        if keep_all or touches(box, route_window):
                            design.wires.setdefault(net, []).append((layer, box))
                    continue
                if word == "RECT":
                    x, y = points[-1]
                    numbers = [int(value) for value in words[index + 2:index + 6]]
                    box = (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])
                    if keep_all or touches(box, route_window):
                        design.wires.setdefault(net, []).append((layer, box))
                    index += 7
                    continue
                if re.match(r"(?i)via", word) and points:
                    x, y = points[-1]
                    if keep_all or touches((x, y, x, y), route_window):
                        design.vias.setdefault(net, []).append((word, x, y))
                index += 1
    if len(design.outline) == 2:
        (x0, y0), (x1, y1) = design.outline
        design.outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design


def touches(box, window):
    return window is not None and box[0] <= window[2] and box[2] >= window[0] \
        and box[1] <= window[3] and box[3] >= window[1]


def footprint(sizes, master, x, y, orient, scale):
    """A placed cell's box in DEF units."""
    width, height = sizes.get(master, (0.5, 0.27))
    width, height = int(round(width * scale)), int(round(height * scale))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def colour(value, alpha=255):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)


def pen(line, width=1.0):
    result = pya.QPen(line)
    result.setWidthF(width)
    return result


class Canvas:
    """A picture of a window of the layout, given in DEF units."""

    def __init__(self, window, width_px, scale):
        self.window = window
        self.scale = scale
        self.pixels_per_unit = width_px / (window[2] - window[0])
        height_px = int(round((window[3] - window[1]) * self.pixels_per_unit))
        self.image = pya.QImage(width_px, height_px, pya.QImage.Format_ARGB32)
        self.image.fill(0xffffffff)
        self.painter = pya.QPainter(self.image)
        self.taken = []

    def point(self, x, y):
        return (x - self.window[0]) * self.pixels_per_unit, (self.window[3] - y) * self.pixels_per_unit

    def rect(self, box, least=0.0):
        x0, y1 = self.point(box[0], box[1])
        x1, y0 = self.point(box[2], box[3])
        grow_x = max(0.0, least - (x1 - x0)) / 2
        grow_y = max(0.0, least - (y1 - y0)) / 2
        return pya.QRectF(x0 - grow_x, y0 - grow_y, x1 - x0 + 2 * grow_x, y1 - y0 + 2 * grow_y)

    def fill(self, box, fill, least=0.0):
        self.painter.fillRect(self.rect(box, least), fill)

    def frame(self, box, fill, line, width=1.0, least=0.0):
        self.painter.setPen(pen(line, width) if line is not None else pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(fill) if fill is not None else pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawRect(self.rect(box, least))

    def polygon(self, points, fill, line, width=1.0):
        shape = pya.QPolygonF()
        for x, y in points:
            px, py = self.point(x, y)
            shape.push_back(pya.QPointF(px, py))
        self.painter.setPen(pen(line, width) if line is not None else pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(fill) if fill is not None else pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawPolygon(shape)

    @staticmethod
    def font(size, bold=False, italic=False):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(int(size))
        font.setBold(bold)
        font.setItalic(italic)
        return font

    @staticmethod
    def text_size(text, font):
        metrics = pya.QFontMetrics(font)
        return metrics.horizontalAdvance(text), metrics.ascent() + metrics.descent()

    def text(self, text, x, y, font, fill, halo=None, anchor="left"):
        """Text at pixel (x, y): the left end, or the centre, of its middle."""
        metrics = pya.QFontMetrics(font)
        width = metrics.horizontalAdvance(text)
        left = x - width / 2 if anchor == "centre" else x
        base = y + (metrics.ascent() - metrics.descent()) / 2
        path = pya.QPainterPath()
        path.addText(pya.QPointF(left, base), font, text)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        if halo is not None:
            self.painter.strokePath(path, pen(halo, max(3.0, font.pixelSize / 4.0)))
        self.painter.fillPath(path, pya.QBrush(fill))
        return pya.QRectF(left, base - metrics.ascent(), width, metrics.ascent() + metrics.descent())

    def free(self, rect, margin=2.0):
        grown = rect.adjusted(-margin, -margin, margin, margin)
        inside = 0 <= grown.left and grown.right <= self.image.width() \
            and 0 <= grown.top and grown.bottom <= self.image.height()
        return inside and not any(grown.intersects(other) for other in self.taken)

    def label(self, text, anchor, font, fill, halo, leader=None, distances=(0, 14, 24, 36, 50, 66, 84, 104)):
        """Place text near pixel anchor where it overlaps no earlier label,
        drawing a leader line back to the anchor when it had to move."""
        width, height = self.text_size(text, font)
        x, y = anchor
        for distance in distances:
            for dx, dy in ((0, -1), (0, 1), (1, 0), (-1, 0), (1, -1), (1, 1), (-1, -1), (-1, 1)):
                if distance == 0 and (dx, dy) != (0, -1):
                    continue
                left = x - width / 2 + dx * (distance + width / 2) if dx else x - width / 2
                middle = y + dy * (distance + height / 2) if dy and distance else y
                rect = pya.QRectF(left, middle - height / 2, width, height)
                if not self.free(rect):
                    continue
                if distance and leader is not None:
                    self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
                    self.painter.setPen(pen(leader, 1.2))
                    end_x = min(max(x, rect.left), rect.right)
                    end_y = min(max(y, rect.top), rect.bottom)
                    self.painter.drawLine(pya.QPointF(x, y), pya.QPointF(end_x, end_y))
                self.text(text, left, middle, font, fill, halo)
                self.taken.append(rect)
                return rect
        return None

    def scale_bar(self, x, y, length_um, font, fill, pixels_per_um=None):
        length = length_um * (pixels_per_um or self.scale * self.pixels_per_unit)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, False)
        self.painter.fillRect(pya.QRectF(x, y - 1.5, length, 3), fill)
        self.painter.fillRect(pya.QRectF(x, y - 6, 2, 12), fill)
        self.painter.fillRect(pya.QRectF(x + length - 2, y - 6, 2, 12), fill)
        self.text(f"{length_um:g} um", x + length + 8, y, font, fill)

    def save(self, path):
        self.painter.end()
        if not self.image.save(path, "PNG"):
            raise RuntimeError(f"could not write {path}")
