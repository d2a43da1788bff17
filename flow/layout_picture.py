# ==============================================================================
# layout_picture.py  Block picture by clock domain with the clock drivers
# ==============================================================================

import argparse
import collections
import csv
import math
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

DOMAINS = {
    #  domain       logic      registers  clock drivers
    "clk_core": (0xC6DBEF, 0x6BAED6, 0x08306B),
    "clk_bc":   (0xFDD0A2, 0xFD8D3C, 0x7F2704),
    "clk_tx":   (0xC7E9C0, 0x41AB5D, 0x00441B),
    "clk_cfg":  (0xE7D4E8, 0xAF8DC3, 0x40004B),
    "":         (0xE0E0E0, 0xBDBDBD, 0x404040),
}

THICK_KINDS = ("port", "trunk_pin", "spine", "passage", "branch")

# Marker shape, size in pixels and outline, from the bottom up
MARKERS = {
    "gate":      ("triangle", 5, False),
    "tap":       ("square", 4, False),
    "node":      ("circle", 5, True),
    "rib":       ("diamond", 7, True),
    "branch":    ("square", 7, True),
    "passage":   ("square", 9, True),
    "spine":     ("square", 9, True),
    "trunk_pin": ("square", 9, True),
    "port":      ("port", 12, True),
}

# Frame in pixels
MARGIN       = 14
TITLE_BAND   = 50
CAPTION_BAND = 22
LEGEND_WIDTH = 225
TEXT         = 9
WIRE_WIDTH   = {"thick": 2.6, "thin": 1.0}

# Cap height and advance of the KLayout stroke font, per unit of magnification
FONT_HEIGHT  = 0.7
FONT_ADVANCE = 0.59


def read_table(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def geometry(row):
    return tuple(float(row[key]) for key in ("x", "y", "w", "h"))


def macro_label(name):
    for pattern, label in ((r"input_buffer_(\d+)", "input buffer {}"), (r"bank_(\d+)", "bank {}")):
        match = re.search(pattern, name)
        if match:
            return label.format(match.group(1))
    return name.split("/")[0]


class Picture:
    def __init__(self, scale):
        self.scale = scale
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}
        self.font = kdb.TextGenerator.default_generator()

    # Layers are drawn in the order they are first asked for, later on top.
    def layer(self, key, fill=None, frame=None, width=0, filled=True):
        if key not in self.layers:
            index = self.layout.layer(len(self.styles) + 1, 0)
            self.layers[key] = index
            self.styles.append((index, fill, fill if frame is None else frame, width, filled))
        return self.top.shapes(self.layers[key])

    def box(self, shapes, left, bottom, width, height):
        shapes.insert(kdb.DBox(left, bottom, left + width, bottom + height))

    def line(self, shapes, start, end, pixels):
        shapes.insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], pixels * self.scale))

    def marker(self, shapes, shape, x, y, pixels):
        half = pixels * self.scale / 2
        if shape == "square":
            shapes.insert(kdb.DBox(x - half, y - half, x + half, y + half))
            return
        if shape == "circle":
            corners = [(math.cos(step * math.pi / 6), math.sin(step * math.pi / 6)) for step in range(12)]
        elif shape == "diamond":
            corners = [(1, 0), (0, 1), (-1, 0), (0, -1)]
        elif shape == "triangle":
            corners = [(-1, -0.8), (1, -0.8), (0, 1)]
        else:
            corners = [(-0.6, 1), (0.6, 1), (0, -0.2)]
        shapes.insert(kdb.DPolygon([kdb.DPoint(x + half * dx, y + half * dy) for dx, dy in corners]))

    def text_width(self, string, pixels=TEXT):
        return len(string) * FONT_ADVANCE / FONT_HEIGHT * pixels * self.scale

    # Text sits on y. The stroke font has capitals only.
    def text(self, shapes, string, x, y, pixels=TEXT, align="left"):
        region = self.font.text(string, self.layout.dbu, pixels * self.scale / FONT_HEIGHT)
        width = region.bbox().right * self.layout.dbu
        if align == "center":
            x -= width / 2
        elif align == "right":
            x -= width
        shapes.insert(region.moved(kdb.Vector(round(x / self.layout.dbu), round(y / self.layout.dbu))))

    def save(self, path, window, width, height):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line_width, filled in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 2, 0, window, False)


def main():
    parser = argparse.ArgumentParser(description="Draw the block by clock domain with the clock drivers")
    parser.add_argument("cells", help="cell table written by layout_domains.tcl")
    parser.add_argument("wires", help="clock driver table written by layout_domains.tcl")
    parser.add_argument("png")
    parser.add_argument("--run", required=True, help="run that made the database")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=800, help="upper limit, the frame fits the die")
    arguments = parser.parse_args()

    cells = read_table(arguments.cells)
    wires = read_table(arguments.wires)
    outlines = {row["kind"]: row for row in cells if row["kind"] in ("die", "core")}
    if "die" not in outlines:
        sys.exit(f"layout_picture: {arguments.cells} holds no die outline")
    die_left, die_bottom, die_width, die_height = geometry(outlines["die"])

    # Frame and scale in um per pixel
    room_x = arguments.width - LEGEND_WIDTH - 3 * MARGIN
    room_y = arguments.height - TITLE_BAND - CAPTION_BAND - 2 * MARGIN
    scale = max(die_width / room_x, die_height / room_y)
    height = min(arguments.height, math.ceil(die_height / scale) + TITLE_BAND + CAPTION_BAND + 2 * MARGIN)
    left = die_left - MARGIN * scale
    top = die_bottom + die_height + TITLE_BAND * scale
    window = kdb.DBox(left, top - height * scale, left + arguments.width * scale, top)
    picture = Picture(scale)

    # Drawing order
    for role, shade in (("logic", 0), ("register", 1)):
        for domain, colours in DOMAINS.items():
            picture.layer((role, domain), colours[shade])
    core = picture.layer("core", 0xFFFFFF, 0x999999, 1, False)
    macros = picture.layer("macro", 0xF2F2F2, 0x404040, 2)
    labels = picture.layer("label", 0x202020)
    die = picture.layer("die", 0xFFFFFF, 0x000000, 2, False)
    for weight in ("thin", "thick"):
        for domain, colours in DOMAINS.items():
            picture.layer((weight, domain), colours[2])
    for kind, (shape, pixels, framed) in MARKERS.items():
        for domain, colours in DOMAINS.items():
            if framed:
                picture.layer((kind, domain), colours[2], 0x000000, 1)
            else:
                picture.layer((kind, domain), colours[2])
    text = picture.layer("text", 0x000000)

    # Cells
    counts = collections.Counter()
    for row in cells:
        kind = row["kind"]
        domain = row["domain"] if row["domain"] in DOMAINS else ""
        counts[kind, domain] += 1
        if kind == "logic":
            picture.box(picture.layer(("logic", domain)), *geometry(row))
        elif kind in ("register", "clock"):
            picture.box(picture.layer(("register", domain)), *geometry(row))

    # Outlines and macros
    if "core" in outlines:
        picture.box(core, *geometry(outlines["core"]))
    for row in cells:
        if row["kind"] != "macro":
            continue
        x, y, width, macro_height = geometry(row)
        label = macro_label(row["instance"])
        pixels = min(12, 0.85 * width / picture.text_width(label, 1))
        picture.box(macros, x, y, width, macro_height)
        picture.text(labels, label, x + width / 2, y + (macro_height - pixels * scale) / 2, pixels, "center")
    picture.box(die, die_left, die_bottom, die_width, die_height)

    # Clock distribution
    drivers = {}
    for row in cells:
        if row["kind"] in MARKERS:
            x, y, width, driver_height = geometry(row)
            drivers[row["instance"]] = (row["kind"], row["domain"], x + width / 2, y + driver_height / 2)
    weights = collections.Counter()
    for row in wires:
        domain = row["domain"] if row["domain"] in DOMAINS else ""
        weight = "thick" if row["kind"] in THICK_KINDS else "thin"
        weights[weight] += 1
        picture.line(picture.layer((weight, domain)), (float(row["x"]), float(row["y"])),
                     (float(row["load_x"]), float(row["load_y"])), WIRE_WIDTH[weight])
    for kind, domain, x, y in drivers.values():
        shape, pixels, framed = MARKERS[kind]
        picture.marker(picture.layer((kind, domain if domain in DOMAINS else "")), shape, x, y, pixels)
    driver_counts = collections.Counter(kind for kind, *_ in drivers.values())

    # Title and caption
    title = f"concentrator, {arguments.run}, commit {arguments.commit}"
    picture.text(text, title, left + MARGIN * scale, top - 22 * scale, 14)
    registers = sum(count for (kind, _), count in counts.items() if kind in ("register", "gate"))
    logic = sum(count for (kind, _), count in counts.items() if kind in ("logic", "clock"))
    subtitle = (f"die {die_width:.0f} x {die_height:.0f} um, {registers} registers and clock gates, "
                f"{logic} logic and clock buffers, fill and tap cells not drawn")
    picture.text(text, subtitle, left + MARGIN * scale, top - 40 * scale, 8)
    caption = ("Each line joins a clock driver to a driver that it feeds and does not follow the routed wire. "
               "Logic takes the domain of the nearest register that it feeds.")
    picture.text(text, caption, left + MARGIN * scale, die_bottom - (MARGIN + 10) * scale, 8)

    # Legend
    x = die_left + die_width + 2 * MARGIN * scale
    y = top - (TITLE_BAND + 8) * scale
    step = 20 * scale
    swatch = 11 * scale
    label_x = x + 2 * swatch + 9 * scale
    register_x = label_x + 115 * scale
    logic_x = label_x + 180 * scale
    picture.text(text, "Cells by clock domain", x, y, 10)
    y -= step
    picture.text(text, "registers", register_x, y, 7, "right")
    picture.text(text, "logic", logic_x, y, 7, "right")
    for domain in DOMAINS:
        y -= step
        picture.box(picture.layer(("register", domain)), x, y - 1.5 * scale, swatch, swatch)
        picture.box(picture.layer(("logic", domain)), x + swatch + 3 * scale, y - 1.5 * scale, swatch, swatch)
        picture.text(text, domain or "none", label_x, y)
        picture.text(text, str(counts["register", domain] + counts["gate", domain]), register_x, y, TEXT, "right")
        picture.text(text, str(counts["logic", domain]), logic_x, y, TEXT, "right")
    y -= 0.8 * step
    picture.text(text, "dark: registers and clock tree", x, y, 7)

    y -= 1.6 * step
    picture.text(text, "Clock distribution", x, y, 10)
    symbols = picture.layer("legend symbol", 0x404040, 0x000000, 1)
    small_symbols = picture.layer("legend small symbol", 0x404040)
    entries = (
        ("port",      ("port",),                        "clock port"),
        ("trunk_pin", ("trunk_pin", "spine", "passage"), "pin, spine, passage"),
        ("branch",    ("branch",),                      "branch"),
        ("rib",       ("rib",),                         "rib"),
        ("node",      ("node",),                        "node"),
        ("tap",       ("tap",),                         "tap"),
        ("gate",      ("gate",),                        "clock gate"),
    )
    for kind, members, label in entries:
        number = sum(driver_counts[member] for member in members)
        if not number:
            continue
        y -= step
        shape, pixels, framed = MARKERS[kind]
        picture.marker(symbols if framed else small_symbols, shape, x + swatch, y + 4 * scale, pixels)
        picture.text(text, label, label_x, y)
        picture.text(text, str(number), logic_x, y, TEXT, "right")
    for weight, label in (("thick", "nets up to branches"), ("thin", "rib, node and tap nets")):
        if not weights[weight]:
            continue
        y -= step
        picture.line(picture.layer(("legend", weight), 0x404040),
                     (x, y + 4 * scale), (x + 2 * swatch, y + 4 * scale), WIRE_WIDTH[weight])
        picture.text(text, label, label_x, y)

    y -= 1.6 * step
    picture.box(macros, x, y - 1.5 * scale, 2 * swatch, swatch)
    picture.text(text, "SRAM macro", label_x, y)
    y -= step
    picture.box(picture.layer("legend core", 0xFFFFFF, 0x999999, 1, False), x, y - 1.5 * scale, 2 * swatch, swatch)
    picture.text(text, "core outline", label_x, y)

    picture.save(arguments.png, window, arguments.width, height)
    print(f"layout_picture: {arguments.png} {arguments.width} x {height} px, "
          f"{len(drivers)} clock drivers and ports, {len(wires)} lines")


if __name__ == "__main__":
    main()
