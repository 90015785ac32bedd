#!/usr/bin/env python3
"""Layout pictures of one level: cells by unit, congestion at global route, and routed wires by layer."""

import argparse
import collections
import csv
import math
import os
import re
import sys

# The drop maps' font and canvas, with no bytecode cache left in flow/
sys.dont_write_bytecode = True
from drop_map import FONT, INK, PAGE, Canvas, ramp  # noqa: E402

IMAGE_WIDTH = 900
MARGIN = 10
TITLE_HEIGHT = 26

# Characters that the drop maps do not use
FONT = dict(FONT)
FONT.update({
    "/": (0x01, 0x01, 0x02, 0x04, 0x08, 0x10, 0x10),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    ",": (0x00, 0x00, 0x00, 0x00, 0x0C, 0x04, 0x08),
    ":": (0x00, 0x0C, 0x0C, 0x00, 0x0C, 0x0C, 0x00),
})

# Readable unit names by instance path
# The longest matching path wins, and a first-level instance that is not listed is named after itself.
UNIT_NAMES = [
    ("u_core.u_merge", "MERGE"),
    ("u_core.u_parser", "PARSER"),
    ("u_core.u_sequencer", "SEQUENCER"),
    ("u_top_regs", "REGISTER FILE"),
    ("u_host_config", "HOST CONFIGURATION"),
    ("u_record_fifo", "RECORD FIFO"),
    ("u_capture", "CAPTURE"),
    ("u_aux", "AUX"),
    ("u_top_bist", "MEMORY BIST"),
    ("u_align", "COMMA ALIGNMENT"),
    ("u_decode", "8B/10B DECODE"),
    ("u_descramble", "DESCRAMBLER"),
    ("u_write", "DESKEW WRITE"),
    ("u_read", "DESKEW READ"),
    ("u_deskew_lo", "DESKEW MACRO WRAPPERS"),
    ("u_deskew_hi", "DESKEW MACRO WRAPPERS"),
    ("u_regs", "REGISTERS, COUNTERS"),
    ("u_bist", "MEMORY BIST"),
    ("u_core_reset", "RESET SYNCHRONIZERS"),
    ("u_lane_reset", "RESET SYNCHRONIZERS"),
    ("u_lane_reset_sync", "RESET SYNCHRONIZERS"),
    ("g_comparator.u_comparator", "COMPARATORS"),
]
PORT_BUFFERS = "PORT BUFFERS"
PORT_BUFFER_NAME = re.compile(r"(input|output)[0-9]+|scan_(in|out)_(buffer|gate)_[0-9]+")
OTHER = "OTHER"

# Only nets up to this many cells vote, so that clocks, resets, scan enables and wide selects do not.
VOTING_FANOUT = 32

UNIT_COLOURS = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189), (140, 86, 75),
    (227, 119, 194), (188, 189, 34), (23, 190, 207), (120, 120, 255), (255, 187, 120), (0, 100, 80),
    (255, 152, 150), (120, 60, 140),
]
PORT_BUFFER_COLOUR = (40, 40, 40)
OTHER_COLOUR = (150, 150, 150)
PARTITION_FILL = (222, 222, 222)
OUTLINE = (60, 60, 60)

LAYER_COLOURS = {
    "Metal1": (60, 80, 220),
    "Metal2": (210, 40, 40),
    "Metal3": (20, 150, 50),
    "Metal4": (225, 130, 0),
    "Metal5": (140, 50, 200),
    "TopMetal1": (0, 140, 165),
    "TopMetal2": (130, 90, 30),
}

# Congestion colours from an empty gcell to a full one, and for gcells over capacity
CONGESTION_STOPS = [
    (0.0, (255, 255, 255)),
    (0.2, (200, 225, 245)),
    (0.4, (120, 200, 120)),
    (0.6, (245, 220, 60)),
    (0.8, (240, 120, 30)),
    (1.0, (180, 0, 30)),
]
OVER_CAPACITY = (0, 0, 0)
CONGESTION_OUTLINE = (20, 60, 230)


def fail(message):
    sys.exit(f"layout_image: {message}")


def mix(colour, weight, base=PAGE):
    weight = min(max(weight, 0.0), 1.0)
    return tuple(round(b + (c - b) * weight) for c, b in zip(colour, base))


def text_width(string, scale):
    return 6 * scale * len(string) - scale


def draw_text(canvas, x, y, string, rgb, scale=2):
    for character in string.upper():
        for row, bits in enumerate(FONT.get(character, FONT[" "])):
            for column in range(5):
                if bits & (0x10 >> column):
                    canvas.fill(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                y + (row + 1) * scale, rgb)
        x += 6 * scale


def draw_label(canvas, box, string, rgb, background=None):
    """A label centred in a box, at the larger size where it fits and the smaller one otherwise."""
    x0, y0, x1, y1 = box
    for scale in (2, 1):
        width = text_width(string, scale)
        if width + 4 <= x1 - x0 and 7 * scale + 4 <= y1 - y0:
            x = (x0 + x1 - width) // 2
            y = (y0 + y1 - 7 * scale) // 2
            if background:
                canvas.fill(x - 2, y - 2, x + width + 2, y + 7 * scale + 2, background)
            draw_text(canvas, x, y, string, rgb, scale)
            return


class Layout:
    """Die, macros, partitions, cells, keep-outs and signal nets of one database, in um."""

    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
        self.design = None
        units = None
        die = None
        self.macros = {}
        self.partitions = {}
        self.cells = {}
        obstructions = collections.defaultdict(set)
        self.nets = []
        with open(path) as stream:
            for number, line in enumerate(stream, start=1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                try:
                    if kind == "design" and len(fields) == 2:
                        self.design = fields[1]
                    elif kind == "units" and len(fields) == 2:
                        units = float(fields[1])
                    elif kind == "die" and len(fields) == 5:
                        die = tuple(int(value) for value in fields[1:])
                    elif kind in ("macro", "partition", "cell") and len(fields) == 6:
                        box = tuple(int(value) for value in fields[2:])
                        {"macro": self.macros, "partition": self.partitions, "cell": self.cells}[kind][fields[1]] = box
                    elif kind == "obstruction" and len(fields) == 6:
                        obstructions[tuple(int(value) for value in fields[2:])].add(fields[1])
                    elif kind == "net" and len(fields) >= 2:
                        self.nets.append((fields[1], [(terminal[0], terminal[2:]) for terminal in fields[2:]]))
                    else:
                        fail(f"{path}, line {number}: not understood")
                except ValueError:
                    fail(f"{path}, line {number}: a box is not in whole database units")
        if units is None or die is None or self.design is None:
            fail(f"{path} gives no design, units or die area")
        if not self.cells:
            fail(f"{path} holds no cells")

        def microns(box):
            return tuple(value / units for value in box)

        self.die = microns(die)
        self.macros = {name: microns(box) for name, box in self.macros.items()}
        self.partitions = {name: microns(box) for name, box in self.partitions.items()}
        self.cells = {name: microns(box) for name, box in self.cells.items()}
        # A keep-out blocks several routing layers in one rectangle, so it is drawn once.
        self.keepouts = [microns(box) for box, layers in sorted(obstructions.items()) if len(layers) > 1]


class Frame:
    """Die coordinates in um to the pixels of one map on the canvas."""

    def __init__(self, die, left, top, width):
        self.die = die
        self.left = left
        self.top = top
        self.width = width
        self.scale = width / (die[2] - die[0])
        self.height = max(1, round((die[3] - die[1]) * self.scale))

    def column(self, x):
        return self.left + round((x - self.die[0]) * self.scale)

    def row(self, y):
        return self.top + self.height - round((y - self.die[1]) * self.scale)

    def box(self, box):
        """Pixel box (left, top, right, bottom) of a box in um, at least one pixel each way."""
        left, right = self.column(box[0]), self.column(box[2])
        top, bottom = self.row(box[3]), self.row(box[1])
        return (left, top, max(right, left + 1), max(bottom, top + 1))

    def pixel_of(self, x, y):
        column = min(max(math.floor((x - self.die[0]) * self.scale), 0), self.width - 1)
        row = min(max(self.height - 1 - math.floor((y - self.die[1]) * self.scale), 0), self.height - 1)
        return column, row


def frame_outline(canvas, frame):
    canvas.frame(frame.left - 1, frame.top - 1, frame.left + frame.width + 1, frame.top + frame.height + 1, INK)


def draw_blocks(canvas, frame, layout, outline, fills=None, label_colour=INK, label_background=None):
    """Partitions, macros and keep-outs: outlined, optionally filled, and labelled."""
    fills = fills or {}
    for blocks, label in ((layout.partitions, partition_label), (layout.macros, macro_label)):
        for name, box in sorted(blocks.items()):
            left, top, right, bottom = frame.box(box)
            if name in fills:
                canvas.fill(left, top, right, bottom, fills[name])
            canvas.frame(left, top, right, bottom, outline)
            draw_label(canvas, (left, top, right, bottom), label(name), label_colour, label_background)
    for box in layout.keepouts:
        left, top, right, bottom = frame.box(box)
        for row in range(top, bottom):
            for column in range(left, right):
                if (row + column) % 6 == 0:
                    canvas.fill(column, row, column + 1, row + 1, (170, 170, 170))
        canvas.frame(left, top, right, bottom, outline)
        draw_label(canvas, (left, top, right, bottom), "KEEP-OUT", label_colour, PAGE)


def partition_label(name):
    match = re.fullmatch(r"u_lane([0-9]+)", name)
    return f"LANE {match.group(1)}" if match else name.removeprefix("u_").replace("_", " ")


def macro_label(name):
    """The macro's wrapper instance, as in CAPTURE LO for u_capture.u_capture_lo.u_macro."""
    parts = [part for part in name.split(".") if part != "u_macro"]
    return parts[-1].removeprefix("u_").replace("_", " ")


# Units

def named_unit(name):
    if "." not in name:
        return PORT_BUFFERS if PORT_BUFFER_NAME.fullmatch(name) else None
    parts = [re.sub(r"\\?\[[0-9]+\\?\]", "", part) for part in name.split(".")]
    best = None
    for path, label in UNIT_NAMES:
        steps = path.split(".")
        if parts[:len(steps)] == steps and (best is None or len(steps) > best[0]):
            best = (len(steps), label)
    return best[1] if best else parts[0].removeprefix("u_").replace("_", " ").upper()


def assign_units(layout):
    """Unit of every cell and macro.

    Synthesis flattens the hierarchy and names only registers, tie cells and macros after their instance path, and
    some nets after the wires inside a unit. A cell that drives such a net belongs to that unit, and so do its loads
    when a cell of another unit drives it, since the net is then an input of the unit. Any other cell takes the unit
    that most of the cells on its nets belong to, the loads of its output counting twice, and this spreads in
    rounds from the named cells outwards.
    """
    unit = {name: named_unit(name) for name in layout.cells}
    unit.update({name: named_unit(name) for name in layout.macros})
    known = (set(unit.values()) | {label for _, label in UNIT_NAMES}) - {None, PORT_BUFFERS}
    seeds = {}
    for net, terminals in layout.nets:
        label = named_unit(net)
        if label not in known:
            continue
        drivers = [unit.get(name) for direction, name in terminals if direction == "O" and name in unit]
        for direction, name in terminals:
            if name in unit and unit[name] is None:
                if direction == "O":
                    seeds[name] = label
                elif drivers and drivers[0] not in (None, label):
                    seeds.setdefault(name, label)
    unit.update(seeds)

    neighbours = collections.defaultdict(list)
    for _, terminals in layout.nets:
        members = [(direction, name) for direction, name in terminals if name in unit]
        if len(members) > VOTING_FANOUT:
            continue
        for direction, name in members:
            for other_direction, other in members:
                if other != name:
                    weight = 2 if direction == "O" and other_direction == "I" else 1
                    neighbours[name].append((other, weight))

    pending = sorted(name for name, label in unit.items() if label is None)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter()
            for other, weight in neighbours[name]:
                label = unit[other]
                if label is not None and label != PORT_BUFFERS:
                    votes[label] += weight
            if votes:
                found[name] = min(votes, key=lambda label: (-votes[label], label))
        if not found:
            break
        unit.update(found)
        pending = [name for name in pending if name not in found]
    for name in pending:
        unit[name] = OTHER
    return unit, len(pending)


def unit_colours(units):
    """Colours in the order of the unit table, so that a unit keeps its colour from run to run."""
    order = []
    for _, label in UNIT_NAMES:
        if label in units and label not in order:
            order.append(label)
    order += sorted(label for label in units if label not in order and label not in (PORT_BUFFERS, OTHER))
    if len(order) > len(UNIT_COLOURS):
        fail(f"{len(order)} units, but only {len(UNIT_COLOURS)} colours")
    colours = dict(zip(order, UNIT_COLOURS))
    colours[PORT_BUFFERS] = PORT_BUFFER_COLOUR
    colours[OTHER] = OTHER_COLOUR
    return colours


def draw_units(layout, path):
    unit, unplaced = assign_units(layout)
    area = collections.Counter()
    for name, (x0, y0, x1, y1) in layout.cells.items():
        area[unit[name]] += (x1 - x0) * (y1 - y0)
    colours = unit_colours(set(area))
    legend = [label for label in colours if area[label] > 0]

    frame = Frame(layout.die, MARGIN, TITLE_HEIGHT, IMAGE_WIDTH - 2 * MARGIN)
    columns = 2
    legend_rows = math.ceil(len(legend) / columns)
    height = TITLE_HEIGHT + frame.height + 12 + 22 * legend_rows + 24
    canvas = Canvas(IMAGE_WIDTH, height)
    draw_text(canvas, MARGIN, 6, f"{layout.design} placed: cells by unit", INK)

    # Cell area of each unit per pixel
    # A pixel takes the colour of the unit with the most cell area in it, paler where it holds less cell area.
    pixel_area = 1.0 / frame.scale ** 2
    shares = collections.defaultdict(collections.Counter)
    for name, (x0, y0, x1, y1) in layout.cells.items():
        first_column, first_row = frame.pixel_of(x0, y1)
        last_column, last_row = frame.pixel_of(x1, y0)
        for row in range(first_row, last_row + 1):
            top = layout.die[1] + (frame.height - row) / frame.scale
            bottom = top - 1.0 / frame.scale
            height_um = min(y1, top) - max(y0, bottom)
            for column in range(first_column, last_column + 1):
                left = layout.die[0] + column / frame.scale
                right = left + 1.0 / frame.scale
                width_um = min(x1, right) - max(x0, left)
                if width_um > 0 and height_um > 0:
                    shares[(column, row)][unit[name]] += width_um * height_um
    for (column, row), counter in shares.items():
        label = min(counter, key=lambda name: (-counter[name], name))
        coverage = sum(counter.values()) / pixel_area
        canvas.fill(frame.left + column, frame.top + row, frame.left + column + 1, frame.top + row + 1,
                    mix(colours[label], 0.35 + coverage))

    macro_fills = {name: mix(colours[unit[name]], 0.4) for name in layout.macros}
    macro_fills.update({name: PARTITION_FILL for name in layout.partitions})
    draw_blocks(canvas, frame, layout, OUTLINE, macro_fills)
    frame_outline(canvas, frame)

    # Legend, largest unit first
    total = sum(area.values())
    legend.sort(key=lambda label: (label in (PORT_BUFFERS, OTHER), -area[label]))
    top = TITLE_HEIGHT + frame.height + 12
    column_width = (IMAGE_WIDTH - 2 * MARGIN) // columns
    for index, label in enumerate(legend):
        x = MARGIN + (index // legend_rows) * column_width
        y = top + (index % legend_rows) * 22
        canvas.fill(x, y, x + 18, y + 14, colours[label])
        draw_text(canvas, x + 26, y, f"{label} {100 * area[label] / total:.1f}%", INK)
    note = (f"Share of the cell area of the level itself. Cells that synthesis named by number take the unit of the "
            f"cells they connect to, {unplaced} cells found none.")
    draw_text(canvas, MARGIN, top + 22 * legend_rows + 6, note, INK, 1)
    canvas.write_png(path)

    for label in legend:
        print(f"unit {label}: {100 * area[label] / total:.1f}% of the cell area")


# Congestion

def draw_congestion(layout, csv_path, path):
    if not os.path.isfile(csv_path):
        fail(f"{csv_path} does not exist")
    gcells = []
    with open(csv_path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[:4] != ["x0", "y0", "x1", "y1"]:
            fail(f"{csv_path} does not begin with the heat map's header")
        for number, row in enumerate(rows, start=2):
            try:
                gcells.append(tuple(float(value) for value in row))
            except ValueError:
                fail(f"{csv_path}, line {number}: not a number")
            if len(row) != 5:
                fail(f"{csv_path}, line {number}: {len(row)} fields instead of 5")
    if not gcells:
        fail(f"{csv_path} holds no gcells")

    frame = Frame(layout.die, MARGIN, TITLE_HEIGHT, IMAGE_WIDTH - 2 * MARGIN)
    canvas = Canvas(IMAGE_WIDTH, TITLE_HEIGHT + frame.height + 70)
    draw_text(canvas, MARGIN, 6, f"{layout.design} at global route: routing congestion per gcell", INK)
    for x0, y0, x1, y1, value in gcells:
        canvas.fill(*frame.box((x0, y0, x1, y1)), ramp(CONGESTION_STOPS, value / 100.0))
    draw_blocks(canvas, frame, layout, CONGESTION_OUTLINE, label_colour=CONGESTION_OUTLINE)

    # A gcell over capacity is marked three pixels wide, so that a single one shows.
    for x0, y0, x1, y1, value in gcells:
        if value >= 100.0:
            column, row = frame.column((x0 + x1) / 2), frame.row((y0 + y1) / 2)
            canvas.fill(column - 1, row - 1, column + 2, row + 2, OVER_CAPACITY)
    frame_outline(canvas, frame)

    full = sum(1 for gcell in gcells if gcell[4] >= 100.0)
    worst = max(gcell[4] for gcell in gcells)
    size = gcells[0][2] - gcells[0][0]
    top = TITLE_HEIGHT + frame.height + 14
    bar_width = 240
    for step in range(bar_width):
        canvas.fill(MARGIN + step, top, MARGIN + step + 1, top + 14, ramp(CONGESTION_STOPS, step / (bar_width - 1)))
    canvas.frame(MARGIN - 1, top - 1, MARGIN + bar_width + 1, top + 15, INK)
    for percent in (0, 50, 100):
        label = f"{percent}%"
        x = MARGIN + round(percent / 100 * (bar_width - 1)) - text_width(label, 1) // 2
        draw_text(canvas, min(max(x, MARGIN), MARGIN + bar_width - text_width(label, 1)), top + 18, label, INK, 1)
    canvas.fill(MARGIN + bar_width + 16, top, MARGIN + bar_width + 30, top + 14, OVER_CAPACITY)
    draw_text(canvas, MARGIN + bar_width + 38, top, "at or over capacity", INK)
    draw_text(canvas, MARGIN + bar_width + 38, top + 22,
              f"{full} of {len(gcells)} gcells of {size:.1f} um, worst {worst:.0f}%", INK)
    canvas.write_png(path)
    print(f"congestion: worst {worst:.1f}%, {full} of {len(gcells)} gcells at or over capacity")


# Wires by layer

def read_wires(def_path):
    """Wire segments of signal and supply nets per layer, with the track pitch of each layer and direction."""
    if not os.path.isfile(def_path):
        fail(f"{def_path} does not exist")
    units = None
    steps = collections.defaultdict(dict)
    signal = collections.defaultdict(list)
    supply = collections.defaultdict(list)
    section = None
    point = re.compile(r"\(\s*(-?[0-9]+|\*)\s+(-?[0-9]+|\*)(?:\s+-?[0-9]+)?\s*\)")
    start = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s*(.*)")
    with open(def_path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("TRACKS"):
                fields = text.split()
                steps[fields[fields.index("LAYER") + 1]][fields[1]] = int(fields[fields.index("STEP") + 1])
            elif text.startswith("SPECIALNETS"):
                section = supply
            elif text.startswith("NETS"):
                section = signal
            elif text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
            elif section is not None:
                match = start.match(text)
                if not match:
                    continue
                layer, rest = match.groups()
                width = 0
                if section is supply:
                    fields = rest.split()
                    if not fields or not fields[0].isdigit():
                        continue
                    width = int(fields[0])
                # Patches and virtual jumps are no wires.
                rest = re.split(r"\bRECT\b|\bVIRTUAL\b", rest)[0]
                previous = None
                for x, y in point.findall(rest):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous and (x, y) != previous:
                        section[layer].append((previous[0], previous[1], x, y, width))
                    previous = (x, y)
    if units is None:
        fail(f"{def_path} gives no units")
    if not signal:
        fail(f"{def_path} holds no routed signal wires")
    return units, steps, signal, supply


def draw_layers(layout, def_path, path):
    units, steps, signal, supply = read_wires(def_path)
    layers = [layer for layer in LAYER_COLOURS if layer in signal]
    unknown = sorted(set(signal) - set(LAYER_COLOURS))
    if unknown:
        fail(f"no colour for layer {', '.join(unknown)}")
    panels = [("signal", layer) for layer in layers] + [("supply", None)]
    strap_layers = [layer for layer in reversed(LAYER_COLOURS) if layer != "Metal1" and supply.get(layer)]
    strap_colours = {layer: mix(LAYER_COLOURS[layer], 0.4 + 0.6 * index / max(1, len(strap_layers) - 1))
                     for index, layer in enumerate(strap_layers)}

    # Panels in two columns for a wide die, three for a square or tall one
    columns = 2 if (layout.die[2] - layout.die[0]) > 1.5 * (layout.die[3] - layout.die[1]) else 3
    gap = 12
    panel_width = (IMAGE_WIDTH - 2 * MARGIN - (columns - 1) * gap) // columns
    sample = Frame(layout.die, 0, 0, panel_width)
    rows = math.ceil((len(panels) + 1) / columns)
    panel_height = 22 + sample.height + 10
    canvas = Canvas(IMAGE_WIDTH, TITLE_HEIGHT + rows * panel_height)
    draw_text(canvas, MARGIN, 6, f"{layout.design} routed: wires by layer", INK)

    fills = {name: PARTITION_FILL for name in layout.partitions}
    for index, (kind, layer) in enumerate(panels):
        left = MARGIN + (index % columns) * (panel_width + gap)
        top = TITLE_HEIGHT + (index // columns) * panel_height
        frame = Frame(layout.die, left, top + 22, panel_width)
        pixel = 1.0 / frame.scale
        for name, box in layout.partitions.items():
            canvas.fill(*frame.box(box), PARTITION_FILL)

        if kind == "signal":
            # Share of the layer's tracks in use per pixel, each wire counted on the tracks of its own direction
            used = collections.Counter()
            length = 0.0
            for x0, y0, x1, y1, _ in signal[layer]:
                horizontal = y0 == y1
                pitch = steps[layer].get("Y" if horizontal else "X")
                if not pitch:
                    fail(f"{def_path} gives no tracks on {layer}")
                start, end = sorted((x0, x1) if horizontal else (y0, y1))
                start, end = start / units, end / units
                fixed = (y0 if horizontal else x0) / units
                length += end - start
                origin = layout.die[0] if horizontal else layout.die[1]
                first = math.floor((start - origin) * frame.scale)
                last = math.floor((end - origin) * frame.scale)
                for index in range(first, last + 1):
                    covered = min(end, origin + (index + 1) * pixel) - max(start, origin + index * pixel)
                    if covered <= 0:
                        continue
                    middle = origin + (index + 0.5) * pixel
                    key = frame.pixel_of(middle, fixed) if horizontal else frame.pixel_of(fixed, middle)
                    used[key] += covered * pitch / units / pixel ** 2
            for (column, row), share in used.items():
                canvas.fill(frame.left + column, frame.top + row, frame.left + column + 1, frame.top + row + 1,
                            mix(LAYER_COLOURS[layer], 0.15 + 0.85 * min(share, 1.0)))
            title = f"{layer} signal {length / 1000:,.0f} mm"
        else:
            # Straps above the cell rails
            # They are drawn from the top layer down, the upper layers paler, because the upper straps are wide
            # enough to hide the lower ones at this scale.
            for strap_layer in strap_layers:
                for x0, y0, x1, y1, width in supply[strap_layer]:
                    half = width / 2
                    box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                    canvas.fill(*frame.box(tuple(value / units for value in box)), strap_colours[strap_layer])
            title = "supply straps"
        draw_blocks(canvas, frame, layout, OUTLINE)
        frame_outline(canvas, frame)
        scale = 2 if text_width(title, 2) <= panel_width else 1
        draw_text(canvas, left, top + 4, title, INK, scale)

    # Key in the last panel's place
    index = len(panels)
    left = MARGIN + (index % columns) * (panel_width + gap)
    top = TITLE_HEIGHT + (index // columns) * panel_height + 4
    draw_text(canvas, left, top, "signal: tracks in use", INK)
    y = top + 20
    for layer in layers:
        for step in range(100):
            canvas.fill(left + step, y, left + step + 1, y + 12, mix(LAYER_COLOURS[layer], 0.15 + 0.85 * step / 99))
        draw_text(canvas, left + 108, y + 2, f"{layer} 0 to 100%", INK, 1)
        y += 16
    draw_text(canvas, left, y + 6, "supply straps", INK)
    y += 26
    for layer in strap_layers:
        canvas.fill(left, y, left + 100, y + 12, strap_colours[layer])
        draw_text(canvas, left + 108, y + 2, layer, INK, 1)
        y += 16
    if y > canvas.height:
        fail("the key does not fit in its panel")
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, choices=["place", "groute", "final"])
    parser.add_argument("--layout", required=True, help="layout data written by flow/image.tcl")
    parser.add_argument("--congestion", help="the router's heat map at global route (groute)")
    parser.add_argument("--def", dest="def_path", help="the routed level's DEF (final)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.stage == "groute" and not arguments.congestion:
        parser.error("global route needs --congestion")
    if arguments.stage == "final" and not arguments.def_path:
        parser.error("the routed level needs --def")

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    layout = Layout(arguments.layout)
    if arguments.stage == "place":
        draw_units(layout, arguments.out)
    elif arguments.stage == "groute":
        draw_congestion(layout, arguments.congestion, arguments.out)
    else:
        draw_layers(layout, arguments.def_path, arguments.out)


if __name__ == "__main__":
    main()
