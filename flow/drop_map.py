#!/usr/bin/env python3
"""Static IR drop maps of one level, and the worst drop at the deskew macros, the capture macros, the merge, the parser
and the clock root."""

import argparse
import csv
import math
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PARTITION_MACROS = [
    ("deskew_lo", "DESKEW LO", "u_deskew_lo.u_macro"),
    ("deskew_hi", "DESKEW HI", "u_deskew_hi.u_macro"),
]
# The outer partitions, and lane 2, where release 1.0's top had no TopMetal1 straps
LANE_SPOTS = [("lane0_deskew", "LANE 0 DESKEW", "u_lane0"), ("lane2_deskew", "LANE 2 DESKEW", "u_lane2"),
              ("lane3_deskew", "LANE 3 DESKEW", "u_lane3")]
CAPTURE_MACROS = ["u_capture.u_capture_lo.u_macro", "u_capture.u_capture_hi.u_macro"]

IMAGE_WIDTH = 900
IMAGE_MARGIN = 10
LEGEND_HEIGHT = 64
TEXT_SCALE = 2

# Instance boxes in database units, one line each. They are written to a file, because long output on openroad's
# standard output was seen spliced with repeated pieces.
LAYOUT_SCRIPT = """\
read_db $::env(DROP_MAP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set stream [open $::env(DROP_MAP_BOXES) w]
puts $stream "units [$block getDbUnitsPerMicron]"
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream "inst [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
"""

# Point of a master's frame in the placed box, by OpenDB orientation: (x, y, width, height) -> offset from the
# placed box's lower-left corner
ORIENTATIONS = {
    "R0": lambda x, y, w, h: (x, y),
    "R90": lambda x, y, w, h: (h - y, x),
    "R180": lambda x, y, w, h: (w - x, h - y),
    "R270": lambda x, y, w, h: (y, w - x),
    "MY": lambda x, y, w, h: (w - x, y),
    "MX": lambda x, y, w, h: (x, h - y),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}

# Colour scale from no drop to the worst drop
COLOUR_STOPS = [
    (0.0, (48, 18, 59)),
    (0.2, (64, 138, 247)),
    (0.4, (30, 226, 183)),
    (0.6, (164, 252, 60)),
    (0.8, (250, 160, 40)),
    (1.0, (180, 20, 5)),
]
NO_DATA = (72, 72, 72)
PAGE = (255, 255, 255)
INK = (0, 0, 0)

# 5 x 7 characters, one row of five bits each, the left pixel in the high bit
FONT = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F),
    "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F),
    "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11),
    "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D),
    "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A),
    "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04),
    "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "-": (0x00, 0x00, 0x00, 0x1F, 0x00, 0x00, 0x00),
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
}


def fail(message):
    sys.exit(f"drop_map: {message}")


class Layout:
    """Die outline and instance boxes of one routed database, in um."""

    def __init__(self, odb_path):
        if not os.path.isfile(odb_path):
            fail(f"{odb_path} does not exist")
        with tempfile.TemporaryDirectory() as folder:
            script = os.path.join(folder, "boxes.tcl")
            boxes = os.path.join(folder, "boxes.txt")
            with open(script, "w") as stream:
                stream.write(LAYOUT_SCRIPT)
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                env=dict(os.environ, DROP_MAP_ODB=odb_path, DROP_MAP_BOXES=boxes), capture_output=True, text=True)
            if result.returncode != 0 or not os.path.isfile(boxes):
                fail(f"openroad could not read {odb_path}: {result.stdout[-2000:]}{result.stderr[-2000:]}")
            with open(boxes) as stream:
                text = stream.read()

        units = None
        die = None
        self.instances = {}
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] == "units":
                units = float(fields[1])
            elif len(fields) == 5 and fields[0] == "die":
                die = [int(value) for value in fields[1:]]
            elif len(fields) == 7 and fields[0] == "inst":
                self.instances[fields[1]] = (fields[2], [int(value) for value in fields[3:]])
        if units is None or die is None or not self.instances:
            fail(f"openroad gave no die area or instances for {odb_path}")
        self.die = tuple(value / units for value in die)
        self.instances = {name: (orient, tuple(value / units for value in box))
                          for name, (orient, box) in self.instances.items()}

    def placement(self, name):
        """Orientation and placed box of a named instance."""
        if name not in self.instances:
            fail(f"instance {name} is not in the layout")
        return self.instances[name]


def place_box(box, master_width, master_height, orient, placed):
    """A box given in a master's frame, moved into the parent by the instance's orientation and placed box."""
    if orient not in ORIENTATIONS:
        fail(f"orientation {orient} is not known")
    corners = [ORIENTATIONS[orient](x, y, master_width, master_height)
               for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [placed[0] + x for x, _ in corners]
    ys = [placed[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_net(ir_dir, net):
    """Points of one net (instance, x, y, voltage) and the supply voltage that sign-off set on it."""
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path, newline="") as stream:
        text = stream.read()
    if not text:
        fail(f"{path} is empty")
    if not text.endswith("\n"):
        fail(f"{path} is truncated: its last line has no end")
    rows = csv.reader(text.splitlines())
    header = next(rows, None)
    if header != VOLTAGE_HEADER:
        fail(f"{path} does not begin with the header {','.join(VOLTAGE_HEADER)}")
    points = []
    for number, row in enumerate(rows, start=2):
        if len(row) != len(VOLTAGE_HEADER):
            fail(f"{path}, line {number}: {len(row)} fields instead of {len(VOLTAGE_HEADER)}")
        try:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
        except ValueError:
            fail(f"{path}, line {number}: location or voltage is not a number")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            fail(f"{path}, line {number}: location or voltage is not finite")
        points.append((row[0], x, y, volts))
    if not points:
        fail(f"{path} holds no voltages")

    log_path = os.path.join(ir_dir, f"{net}.log")
    if not os.path.isfile(log_path):
        fail(f"{log_path} does not exist")
    with open(log_path) as stream:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", stream.read(), re.MULTILINE)
    if not match:
        fail(f"{log_path} gives no supply voltage")
    return points, float(match.group(1))


def read_level(ir_dir):
    """Every net of a sign-off run's IR folder, with each point's drop from its net's supply."""
    if not os.path.isdir(ir_dir):
        fail(f"{ir_dir} does not exist")
    nets = sorted(name[:-len(".voltage.csv")] for name in os.listdir(ir_dir) if name.endswith(".voltage.csv"))
    if not nets:
        fail(f"{ir_dir} holds no voltage files")
    drops = {}
    supply = 0.0
    for net in nets:
        points, net_volts = read_net(ir_dir, net)
        drops[net] = [(name, x, y, abs(volts - net_volts)) for name, x, y, volts in points]
        supply = max(supply, net_volts)
    if supply <= 0.0:
        fail(f"no net in {ir_dir} has a supply above 0 V")
    return drops, supply


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def worst_in(points, boxes, where, names=None):
    """Worst point within any of the boxes, or on any of the named instances; a spot that holds no point stops the
    run."""
    if names is not None:
        chosen = [point for point in points if point[0] in names]
    else:
        chosen = [point for point in points if any(inside(box, point[1], point[2]) for box in boxes)]
    if not chosen:
        fail(f"no point of the voltage file lies within {where}")
    return max(chosen, key=lambda point: point[3]), len(chosen)


def partition_spots(layout):
    return [(key, label, [layout.placement(name)[1]], None) for key, label, name in PARTITION_MACROS]


def unit_spot(layout, key, label, match):
    """A spot of the top's own logic: the instances that match, and the box round them for the map."""
    names = {name for name in layout.instances if match(name)}
    if not names:
        fail(f"no instance of the layout belongs to spot {key}")
    boxes = [layout.instances[name][1] for name in names]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return (key, label, [box], names)


def top_spots(layout, partition):
    """Both deskew macros of lanes 0, 2 and 3, the capture macros, the merge, the parser and the clock root.

    The top's analysis takes each partition as one load, with one voltage at the centre of its supply pins. That
    point lies within the low deskew macro, so a lane's spot holds it alone, and the partition's own drop is added.

    Synthesis flattens the merge and the parser into the top's logic, and their cells are found by the names that
    synthesis kept, their registers and clock buffers. The clock root is the root buffer of clk_core's tree.
    """
    spots = []
    partition_x0, partition_y0, partition_x1, partition_y1 = partition.die
    partition_width = partition_x1 - partition_x0
    partition_height = partition_y1 - partition_y0
    for key, label, lane in LANE_SPOTS:
        orient, placed = layout.placement(lane)
        turned = orient in ("R90", "R270", "MXR90", "MYR90")
        expected = (partition_height, partition_width) if turned else (partition_width, partition_height)
        if abs(placed[2] - placed[0] - expected[0]) > 0.01 or abs(placed[3] - placed[1] - expected[1]) > 0.01:
            fail(f"{lane} is {placed[2] - placed[0]:.2f} x {placed[3] - placed[1]:.2f} um in the top, but the "
                 f"partition's die is {partition_width:.2f} x {partition_height:.2f} um")
        boxes = []
        for _, _, name in PARTITION_MACROS:
            x0, y0, x1, y1 = partition.placement(name)[1]
            local = (x0 - partition_x0, y0 - partition_y0, x1 - partition_x0, y1 - partition_y0)
            boxes.append(place_box(local, partition_width, partition_height, orient, placed))
        spots.append((key, label, boxes, None))

    spots.append(unit_spot(layout, "capture", "CAPTURE", lambda name: name in CAPTURE_MACROS))
    spots.append(unit_spot(layout, "merge", "MERGE", lambda name: name.startswith("u_core.u_merge.")))
    spots.append(unit_spot(layout, "parser", "PARSER", lambda name: name.startswith("u_core.u_parser.")))
    spots.append(unit_spot(layout, "clock_root", "CLOCK ROOT", lambda name: name == "clkbuf_0_clk_core"))
    return spots


def ramp(stops, fraction):
    """Colour at a fraction of a scale given by (fraction, colour) stops."""
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if fraction <= end:
            weight = (fraction - start) / (end - start)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(PAGE * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(x0, 0), min(x1, self.width)
        for y in range(max(y0, 0), min(y1, self.height)):
            self.pixels[y][3 * x0:3 * x1] = bytes(rgb) * (x1 - x0)

    def frame(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0 + 1, rgb)
        self.fill(x0, y1 - 1, x1, y1, rgb)
        self.fill(x0, y0, x0 + 1, y1, rgb)
        self.fill(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, string, rgb):
        for character in string:
            for row, bits in enumerate(FONT.get(character, FONT[" "])):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                  x + (column + 1) * TEXT_SCALE, y + (row + 1) * TEXT_SCALE, rgb)
            x += 6 * TEXT_SCALE

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def text_width(string):
    return 6 * TEXT_SCALE * len(string)


def draw_map(path, net, points, worst, supply, layout, spots, worst_points):
    """Each instance's box in the colour of its drop, the worse one where boxes share a pixel. A spot of named
    instances is marked at its worst point, since its cells spread along the strip."""
    die_x0, die_y0, die_x1, die_y1 = layout.die
    map_width = IMAGE_WIDTH - 2 * IMAGE_MARGIN
    scale = map_width / (die_x1 - die_x0)
    map_height = max(1, round((die_y1 - die_y0) * scale))

    def column(x):
        return IMAGE_MARGIN + math.floor((x - die_x0) * scale)

    def row(y):
        return IMAGE_MARGIN + map_height - math.floor((y - die_y0) * scale)

    # Worst drop per pixel
    # A point whose instance the layout lacks is drawn as a single pixel.
    drop_at = [[-1.0] * map_width for _ in range(map_height)]
    for name, x, y, drop in points:
        if name in layout.instances:
            x0, y0, x1, y1 = layout.instances[name][1]
        else:
            x0, y0, x1, y1 = x, y, x, y
        left = column(x0) - IMAGE_MARGIN
        right = max(left + 1, column(x1) - IMAGE_MARGIN)
        top = row(y1) - IMAGE_MARGIN
        bottom = max(top + 1, row(y0) - IMAGE_MARGIN)
        for line in drop_at[max(top, 0):min(bottom, map_height)]:
            for index in range(max(left, 0), min(right, map_width)):
                if drop > line[index]:
                    line[index] = drop

    # Colours
    canvas = Canvas(IMAGE_WIDTH, map_height + 2 * IMAGE_MARGIN + LEGEND_HEIGHT)
    palette = [bytes(ramp(COLOUR_STOPS, step / 255)) for step in range(256)]
    for index, line in enumerate(drop_at):
        pixels = bytearray()
        for drop in line:
            pixels += bytes(NO_DATA) if drop < 0 else palette[min(255, int(255 * drop / worst))]
        canvas.pixels[IMAGE_MARGIN + index][3 * IMAGE_MARGIN:3 * (IMAGE_MARGIN + map_width)] = pixels

    # Die outline and spots
    canvas.frame(IMAGE_MARGIN - 1, IMAGE_MARGIN - 1, IMAGE_MARGIN + map_width + 1, IMAGE_MARGIN + map_height + 1, INK)
    for key, label, boxes, names in spots:
        if names is not None:
            x, y = worst_points[key]
            boxes = [(x - 4 / scale, y - 4 / scale, x + 4 / scale, y + 4 / scale)]
        for x0, y0, x1, y1 in boxes:
            canvas.frame(column(x0) - 1, row(y1) - 1, column(x1) + 1, row(y0) + 1, INK)
            canvas.frame(column(x0), row(y1), column(x1), row(y0), PAGE)
        x0, y1 = boxes[0][0], max(box[3] for box in boxes)
        left = min(column(x0), IMAGE_WIDTH - IMAGE_MARGIN - 8 - text_width(label))
        canvas.fill(left + 2, row(y1) + 2, left + 6 + text_width(label), row(y1) + 6 + 7 * TEXT_SCALE, INK)
        canvas.text(left + 4, row(y1) + 4, label, PAGE)

    # Colour scale
    legend_y = IMAGE_MARGIN + map_height + 12
    canvas.text(IMAGE_MARGIN, legend_y, f"{net} DROP  WORST {1000 * worst:.2f} mV  {100 * worst / supply:.3f}%", INK)
    bar_y = legend_y + 7 * TEXT_SCALE + 8
    bar_width = 400
    for step in range(bar_width):
        canvas.fill(IMAGE_MARGIN + step, bar_y, IMAGE_MARGIN + step + 1, bar_y + 14,
                    ramp(COLOUR_STOPS, step / (bar_width - 1)))
    canvas.frame(IMAGE_MARGIN - 1, bar_y - 1, IMAGE_MARGIN + bar_width + 1, bar_y + 15, INK)
    canvas.text(IMAGE_MARGIN + bar_width + 10, bar_y, f"0 TO {1000 * worst:.2f} mV", INK)
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["lane", "top"])
    parser.add_argument("--ir", required=True, help="sign-off's IR folder of the level")
    parser.add_argument("--odb", required=True, help="routed database of the level")
    parser.add_argument("--partition-ir", help="sign-off's IR folder of the partition (top only)")
    parser.add_argument("--partition-odb", help="routed database of the partition (top only)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.level == "top" and not (arguments.partition_ir and arguments.partition_odb):
        parser.error("the top needs --partition-ir and --partition-odb")

    # Outputs of an earlier run go first, so that a failed run leaves none behind.
    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.out):
        earlier = name == f"{arguments.level}_figures.txt" or name.endswith(".png")
        if name.startswith(f"{arguments.level}_") and earlier:
            os.remove(os.path.join(arguments.out, name))

    drops, supply = read_level(arguments.ir)
    layout = Layout(arguments.odb)
    if arguments.level == "lane":
        spots = partition_spots(layout)
    else:
        partition = Layout(arguments.partition_odb)
        spots = top_spots(layout, partition)

        # The levels' drops add, so each lane spot also gets the partition's own worst drop at its deskew macros.
        partition_drops, partition_supply = read_level(arguments.partition_ir)
        if abs(partition_supply - supply) > 1e-6:
            fail(f"the partition ran at {partition_supply} V and the top at {supply} V")
        partition_macros = [box for _, _, boxes, _ in partition_spots(partition) for box in boxes]
        partition_worst = {net: worst_in(points, partition_macros, "the partition's deskew macros")[0][3]
                           for net, points in partition_drops.items()}

    lines = [
        f"level {arguments.level}",
        f"supply_v {supply:.3f}",
        f"voltages {arguments.ir}",
        "",
        "# net  worst_mv  worst_pct  instance  x_um  y_um",
    ]
    worst_of_net = {}
    for net, points in drops.items():
        name, x, y, worst = max(points, key=lambda point: point[3])
        if worst <= 0.0:
            fail(f"net {net} shows no drop, so the map has no scale")
        worst_of_net[net] = worst
        lines.append(f"{net}  {1000 * worst:.3f}  {100 * worst / supply:.4f}  {name}  {x:.2f}  {y:.2f}")

    lines += ["", "# spot  box_um (x0 y0 x1 y1, one per macro)"]
    for key, _, boxes, _ in spots:
        lines.append(f"{key}  " + "  ".join(" ".join(f"{value:.2f}" for value in box) for box in boxes))

    if arguments.level == "lane":
        lines += ["", "# spot  net  points  worst_mv  worst_pct  instance"]
    else:
        lines += ["", "# spot  net  points  worst_mv  worst_pct  instance  with_partition_mv  with_partition_pct"]
    worst_points = {}
    for key, _, boxes, names in spots:
        for net, points in drops.items():
            (name, x, y, worst), count = worst_in(points, boxes, f"spot {key} of net {net}", names)
            worst_points[(key, net)] = (x, y)
            line = f"{key}  {net}  {count}  {1000 * worst:.3f}  {100 * worst / supply:.4f}  {name}"
            if arguments.level == "top" and key.startswith("lane"):
                if net not in partition_worst:
                    fail(f"the partition has no voltage file of net {net}")
                total = worst + partition_worst[net]
                line += f"  {1000 * total:.3f}  {100 * total / supply:.4f}"
            lines.append(line)

    for net, points in drops.items():
        draw_map(os.path.join(arguments.out, f"{arguments.level}_{net}.png"), net, points, worst_of_net[net], supply,
                 layout, spots, {key: point for (key, point_net), point in worst_points.items() if point_net == net})
    with open(os.path.join(arguments.out, f"{arguments.level}_figures.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

if __name__ == "__main__":
    main()
