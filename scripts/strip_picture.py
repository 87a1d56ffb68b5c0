#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib
from fnmatch import fnmatchcase
from pathlib import Path

import numpy as np

# COLOURS
BACKGROUND = (255, 255, 255)
ROWS = (236, 236, 228)
PARTITION = (200, 200, 200)
EDGE = (0, 0, 0)
PARTITION_PIN = (60, 60, 60)
MACRO = (96, 96, 116)
MACRO_EDGE = (30, 30, 45)
MACRO_PIN = (240, 220, 120)
CELL = (150, 150, 150)
FENCED_CELL = (150, 105, 65)
QUEUES = [(240, 130, 20), (40, 165, 70), (165, 70, 205), (30, 115, 230)]
FENCE = (20, 40, 170)
WIRE = (10, 10, 50)
CLOCK_WIRE = (220, 0, 0)
WIRE_ALPHA = 0.22  # each routing layer over the same pixel darkens it further
CLOCK_ALPHA = 0.75
MARKED = (235, 0, 160)
MARK_RING = 6.0  # microns of ring round a marked cell, so that a small cell shows
FENCE_TINT = 0.12

QUEUE_NAME = re.compile(r"\\?u_queue(\d+)[./]")
POINT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|(VIRTUAL )?\( (\S+) (\S+)(?: -?\d+)? \)")


# LEF
def read_lef(paths):
    masters, widths, sites = {}, {}, {}
    for path in paths:
        master = pin = layer = site = None
        in_obstruction = in_properties = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO":
                master = words[1]
                masters[master] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif key == "SITE" and master is None:
                site = words[1]
            elif key == "SIZE" and site:
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif key == "WIDTH" and layer and master is None and len(words) == 2:
                widths[layer] = float(words[1])
            elif master is None:
                if key == "END" and len(words) == 2 and words[1] in (layer, site):
                    layer = site = None
            elif key == "CLASS" and not masters[master]["class"]:
                masters[master]["class"] = " ".join(words[1:])
            elif key == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                masters[master]["pins"][pin] = []
            elif key == "USE" and pin and words[1] in ("POWER", "GROUND"):
                del masters[master]["pins"][pin]
                pin = None
            elif key == "OBS":
                in_obstruction = True
            elif key == "RECT" and pin and not in_obstruction:
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                masters[master]["pins"][pin].append(values)
            elif key == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
                    in_obstruction = False
            elif key == "END" and in_obstruction:
                in_obstruction = False
    return masters, widths, sites


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["die"] = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                       text).groups()]
    design["rows"] = [(match.group(1), *(int(value) for value in match.groups()[1:]))
                      for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)",
                                               text, re.M)]
    design["components"] = [
        (match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                                 section(text, "COMPONENTS"))]

    # One region can have several boxes, and the type is optional.
    design["regions"] = {}
    for statement in section(text, "REGIONS").split(";"):
        match = re.match(r"\s*- (\S+)([^+]*)", statement)
        if match:
            numbers = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
            design["regions"][match.group(1)] = [
                [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
                for x0, y0, x1, y1 in (numbers[index:index + 4] for index in range(0, len(numbers) - 3, 4))]

    design["groups"] = []
    for statement in section(text, "GROUPS").split(";"):
        match = re.match(r"\s*- (\S+)([^+]*)(?:.*?\+ REGION (\S+))?", statement, re.S)
        if match and match.group(3):
            design["groups"].append((match.group(3), match.group(2).split()))

    design["ports"] = []
    for statement in section(text, "PINS").split(";"):
        supply = bool(re.search(r"\+ USE (?:POWER|GROUND)", statement))
        design["ports"] += [(int(match.group(1)), int(match.group(2)), supply)
                            for match in re.finditer(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)]
    design["nets"] = section(text, "NETS")
    return design


def region_of_cells(design):
    owner = {}
    for region, members in design["groups"]:
        patterns = [member for member in members if "*" in member or "?" in member]
        owner.update((member, region) for member in members if member not in patterns)
        if patterns:
            for name, *_ in design["components"]:
                if any(fnmatchcase(name, pattern) for pattern in patterns):
                    owner[name] = region
    return owner


# GEOMETRY
def place_box(box, size, x, y, orient):
    width, height = size
    left, bottom, right, top = box
    corners = [(left, bottom), (right, top)]
    moved = {
        "N": lambda px, py: (px, py),
        "S": lambda px, py: (width - px, height - py),
        "FN": lambda px, py: (width - px, py),
        "FS": lambda px, py: (px, height - py),
        "W": lambda px, py: (height - py, px),
        "E": lambda px, py: (py, width - px),
        "FW": lambda px, py: (py, px),
        "FE": lambda px, py: (height - py, width - px),
    }[orient]
    points = [moved(px, py) for px, py in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


# A pin is drawn as a mark reaching a few pixels in from the nearest edge of
# its block, because most pins are far narrower than a pixel.
def pin_mark(pin, block, depth):
    left, bottom, right, top = pin
    distance = {"west": left - block[0], "south": bottom - block[1], "east": block[2] - right, "north": block[3] - top}
    side = min(distance, key=distance.get)
    if side == "west":
        return (block[0], bottom, max(right, block[0] + depth), top)
    if side == "east":
        return (min(left, block[2] - depth), bottom, block[2], top)
    if side == "south":
        return (left, block[1], right, max(top, block[1] + depth))
    return (left, min(bottom, block[3] - depth), right, block[3])


class Canvas:
    def __init__(self, window, scale):
        self.left, self.bottom, self.right, self.top = window
        self.scale = scale
        self.width = int(np.ceil((self.right - self.left) / scale))
        self.height = int(np.ceil((self.top - self.bottom) / scale))
        self.pixels = np.empty((self.height, self.width, 3), np.float32)
        self.pixels[:] = BACKGROUND

    def span(self, box, least=1):
        left, bottom, right, top = box
        column0 = int(round((left - self.left) / self.scale))
        column1 = max(column0 + least, int(round((right - self.left) / self.scale)))
        row0 = int(round((self.top - top) / self.scale))
        row1 = max(row0 + least, int(round((self.top - bottom) / self.scale)))
        if column1 <= 0 or row1 <= 0 or column0 >= self.width or row0 >= self.height:
            return None
        return slice(max(row0, 0), row1), slice(max(column0, 0), column1)

    def fill(self, box, colour, least=1):
        area = self.span(box, least)
        if area:
            self.pixels[area] = colour

    # A cell gets a darker west and north edge, so that abutting cells stay apart.
    def cell(self, box, colour):
        area = self.span(box)
        if area:
            rows, columns = area
            self.pixels[area] = colour
            shade = tuple(0.62 * value for value in colour)
            self.pixels[rows, columns.start] = shade
            self.pixels[rows.start, columns] = shade

    def mask(self, boxes, least=1):
        covered = np.zeros((self.height, self.width), bool)
        for box in boxes:
            area = self.span(box, least)
            if area:
                covered[area] = True
        return covered

    def tint(self, covered, colour, alpha):
        self.pixels[covered] += alpha * (np.array(colour, np.float32) - self.pixels[covered])

    def outline(self, covered, colour, thickness):
        inner = covered.copy()
        for _ in range(thickness):
            shrunk = inner.copy()
            shrunk[1:, :] &= inner[:-1, :]
            shrunk[:-1, :] &= inner[1:, :]
            shrunk[:, 1:] &= inner[:, :-1]
            shrunk[:, :-1] &= inner[:, 1:]
            shrunk[0, :] = shrunk[-1, :] = False
            shrunk[:, 0] = shrunk[:, -1] = False
            inner = shrunk
        self.pixels[covered & ~inner] = colour


# WIRES
def wire_boxes(nets, units, widths, window, marked_nets=None):
    signal, clock, marked = {}, [], []
    left, bottom, right, top = window
    for statement in nets.split(";"):
        if not re.search(r"\+ (?:ROUTED|FIXED|COVER) ", statement):
            continue
        if re.search(r"\+ USE (?:POWER|GROUND)", statement):
            continue
        is_clock = "+ USE CLOCK" in statement
        name = statement.split("- ", 1)[1].split(None, 1)[0] if "- " in statement else ""
        is_marked = bool(marked_nets and marked_nets.search(name.replace("\\", "")))
        for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", statement)[1:]:
            words = path.split(None, 1)
            if len(words) < 2 or words[0] not in widths:
                continue
            layer = words[0]
            half = widths[layer] / 2
            last = None
            for match in POINT.finditer(words[1]):
                if match.group(1) is not None:
                    if last:
                        box = [(last[0] + int(match.group(1))) / units, (last[1] + int(match.group(2))) / units,
                               (last[0] + int(match.group(3))) / units, (last[1] + int(match.group(4))) / units]
                    else:
                        continue
                else:
                    point = (last[0] if match.group(6) == "*" else int(match.group(6)),
                             last[1] if match.group(7) == "*" else int(match.group(7)))
                    if last is None or point == last or match.group(5):
                        last = point
                        continue
                    box = [min(point[0], last[0]) / units - half, min(point[1], last[1]) / units - half,
                           max(point[0], last[0]) / units + half, max(point[1], last[1]) / units + half]
                    last = point
                if box[2] < left or box[0] > right or box[3] < bottom or box[1] > top:
                    continue
                if is_marked:
                    marked.append(box)
                (clock if is_clock else signal.setdefault(layer, [])).append(box)
    return signal, clock, marked


# PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = np.zeros((height, width * 3 + 1), np.uint8)
    raw[:, 1:] = pixels.reshape(height, width * 3)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="The top's north strip, or a whole die, as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and partition LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", default="cdr_chan", help="master of the partitions")
    parser.add_argument("--scale", type=float, default=0.5, help="microns a pixel")
    parser.add_argument("--slices", type=int, default=2, help="pieces of the strip, stacked from west to east")
    parser.add_argument("--margin", type=float, default=20.0, help="microns of the partitions shown below the strip")
    parser.add_argument("--mark-cells", help="file whose lines start with the names of cells to mark")
    parser.add_argument("--mark-pattern", action="append", default=[], metavar="GLOB",
                        help="pattern of cell names to mark, such as 'spare_*' (may repeat)")
    parser.add_argument("--mark-nets", help="regular expression of net names whose wires are marked")
    parser.add_argument("--whole", action="store_true", help="draw the whole die instead of the strip")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw this box of the die, in microns, instead of the strip")
    parser.add_argument("--mark-wires", metavar="DEF", help="DEF whose routed wires are all marked")
    args = parser.parse_args()

    masters, widths, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    missing = sorted({master for _, master, *_ in design["components"] if master not in masters})
    if missing:
        sys.exit(f"{args.def_file}: no LEF for {', '.join(missing[:5])}")

    # CELLS TO MARK
    # A pattern that matches nothing stops the picture, since it is most
    # likely a misspelt name or a DEF from before the cells were added.
    names = set()
    if args.mark_cells:
        for line in Path(args.mark_cells).read_text().splitlines():
            if line.strip():
                names.add(line.split()[0].replace("\\", ""))
    plain_names = [name.replace("\\", "") for name, *_ in design["components"]]
    matched = set()
    for pattern in args.mark_pattern:
        found = {name for name in plain_names if fnmatchcase(name, pattern)}
        if not found:
            sys.exit(f"{args.def_file}: no cell matches {pattern}")
        matched |= found
    marked_cells = [component for component, name in zip(design["components"], plain_names)
                    if name in names or name in matched]

    # STRIP WINDOW
    # The strip runs from the lowest north edge of the partitions to the die's
    # north edge, so it follows the floorplan when the strip height changes.
    partitions = []
    for name, master, x, y, orient in design["components"]:
        if master == args.partition:
            box = place_box((0, 0, *masters[master]["size"]), masters[master]["size"], x / units, y / units, orient)
            partitions.append((name, master, x / units, y / units, orient, box))
    die = [value / units for value in design["die"]]
    if args.window:
        window = tuple(args.window)
    elif args.whole:
        window = tuple(die)
    elif partitions:
        strip_bottom = min(box[3] for *_, box in partitions)
        window = (die[0], strip_bottom - args.margin, die[2], die[3])
    else:
        sys.exit(f"{args.def_file}: no instance of {args.partition}")
    canvas = Canvas(window, args.scale)

    # BACKGROUND, ROWS AND FENCE AREAS
    # Row tops are taken in database units, so that a row edge that falls on a
    # half pixel rounds alike for both rows and leaves no white line between.
    canvas.tint(canvas.mask([(x / units, y / units, (x + count * step) / units,
                              (y + round(sites[site][1] * units)) / units)
                             for site, x, y, count, step in design["rows"]]), ROWS, 1.0)

    # A fence that holds mostly the cells of one record queue takes that
    # queue's colour, whatever the region is called.
    owner = region_of_cells(design)
    queues_held = {}
    for name, region in owner.items():
        queue = QUEUE_NAME.match(name)
        if queue:
            queues_held.setdefault(region, []).append(int(queue.group(1)))
    region_colour = {}
    for region in design["regions"]:
        held = queues_held.get(region)
        if held:
            queue = max(set(held), key=held.count)
            region_colour[region] = tuple(0.7 * value for value in QUEUES[queue % len(QUEUES)])
        else:
            region_colour[region] = FENCE
    region_masks = {region: canvas.mask([[value / units for value in box] for box in boxes])
                    for region, boxes in design["regions"].items()}
    for region, covered in region_masks.items():
        canvas.tint(covered, region_colour[region], FENCE_TINT)

    # PARTITIONS AND MACROS
    depth = 6 * args.scale
    for name, master, x, y, orient, box in partitions:
        canvas.fill(box, PARTITION)
        if args.whole:
            canvas.outline(canvas.mask([box]), EDGE, 2)
        else:
            canvas.fill((box[0], box[3] - args.scale, box[2], box[3]), EDGE, 2)
        index = re.search(r"(\d+)$", name)
        for pin, rects in masters[master]["pins"].items():
            colour = PARTITION_PIN
            if pin.startswith("fail_") and index:
                colour = QUEUES[int(index.group(1)) % len(QUEUES)]
            for rect in rects:
                canvas.fill(pin_mark(place_box(rect, masters[master]["size"], x, y, orient), box, depth), colour)
    for name, master, x, y, orient in design["components"]:
        if masters[master]["class"].startswith("BLOCK") and master != args.partition:
            size = masters[master]["size"]
            x, y = x / units, y / units
            box = place_box((0, 0, *size), size, x, y, orient)
            canvas.fill(box, MACRO)
            canvas.outline(canvas.mask([box]), MACRO_EDGE, 2)
            for rects in masters[master]["pins"].values():
                for rect in rects:
                    canvas.fill(pin_mark(place_box(rect, size, x, y, orient), box, depth), MACRO_PIN)

    # STANDARD CELLS
    # Fill and decap cells are left out, since they would cover every row.
    for name, master, x, y, orient in design["components"]:
        kind = masters[master]["class"]
        if not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        size = masters[master]["size"]
        box = place_box((0, 0, *size), size, x / units, y / units, orient)
        queue = QUEUE_NAME.match(name)
        if queue:
            colour = QUEUES[int(queue.group(1)) % len(QUEUES)]
        elif name in owner:
            colour = FENCED_CELL
        else:
            colour = CELL
        canvas.cell(box, colour)

    # SIGNAL WIRES
    # Supply nets stay out, since their straps would cover the strip. Each
    # layer is laid over the cells at low opacity, and clock nets on top.
    marked_nets = re.compile(args.mark_nets) if args.mark_nets else None
    signal, clock, marked = wire_boxes(design["nets"], units, widths, window, marked_nets)
    if args.mark_wires:
        other = read_def(args.mark_wires)
        marked += wire_boxes(other["nets"], other["units"], widths, window, re.compile(""))[2]
        if not marked:
            sys.exit(f"{args.mark_wires}: no wire inside the window")
    for boxes in signal.values():
        canvas.tint(canvas.mask(boxes), WIRE, WIRE_ALPHA)
    if clock:
        canvas.tint(canvas.mask(clock), CLOCK_WIRE, CLOCK_ALPHA)

    # MARKED CELLS AND NETS
    # Marked cells are drawn in magenta with a ring round them, and the wires
    # of the marked nets in magenta, at least two pixels wide. The ring keeps
    # at least four pixels from its cell at coarse scales. On a whole die the
    # rings merge into tinted patches, so that each group of cells shows as one.
    margin = max(MARK_RING, 4 * args.scale)
    marked_boxes = []
    for name, master, x, y, orient in marked_cells:
        size = masters[master]["size"]
        marked_boxes.append(place_box((0, 0, *size), size, x / units, y / units, orient))
    rings = [(left - margin, bottom - margin, right + margin, top + margin)
             for left, bottom, right, top in marked_boxes]
    if args.whole and rings:
        covered = canvas.mask(rings)
        canvas.tint(covered, MARKED, 0.3)
        canvas.outline(covered, MARKED, 2)
    for box, ring in zip(marked_boxes, rings):
        if not args.whole:
            canvas.outline(canvas.mask([ring]), MARKED, 2)
        canvas.cell(box, MARKED)
    if marked:
        canvas.tint(canvas.mask(marked, 2), MARKED, 0.9)

    # FENCE EDGES AND PORTS
    for region, covered in region_masks.items():
        canvas.outline(covered, region_colour[region], 2)
    for x, y, supply in design["ports"]:
        if not args.whole:
            canvas.fill((x / units - 1.5 * args.scale, y / units - 3 * args.scale,
                         x / units + 1.5 * args.scale, y / units + 3 * args.scale), EDGE)
        elif not supply:
            half = 1.5 * args.scale
            mark = (x / units - half, y / units - half, x / units + half, y / units + half)
            canvas.fill(pin_mark(mark, die, depth), EDGE)

    # SLICES
    # The strip is cut into stacked slices at the channels between the
    # partitions nearest to equal parts, so that no partition is cut. A whole
    # die is drawn as one slice.
    slices = 1 if args.whole or args.window else args.slices
    edges = sorted((box[0], box[2]) for *_, box in partitions)
    channels = [(west[1] + east[0]) / 2 for west, east in zip(edges, edges[1:])]
    cuts = [window[0]]
    for part in range(1, slices):
        even = window[0] + part * (window[2] - window[0]) / slices
        cuts.append(min(channels, key=lambda channel: abs(channel - even)) if channels else even)
    cuts.append(window[2])
    columns = [int(round((cut - window[0]) / args.scale)) for cut in cuts]
    gap = np.full((24, max(b - a for a, b in zip(columns, columns[1:])) + 2, 3), BACKGROUND, np.float32)
    pieces = []
    for start, stop in zip(columns, columns[1:]):
        piece = np.full((canvas.height + 2, gap.shape[1], 3), BACKGROUND, np.float32)
        piece[1:-1, 1:stop - start + 1] = canvas.pixels[:, start:stop]
        piece[0, :stop - start + 2] = piece[-1, :stop - start + 2] = EDGE
        piece[:, 0] = piece[:, stop - start + 1] = EDGE
        pieces += [piece, gap]
    image = np.clip(np.concatenate(pieces[:-1]), 0, 255).round().astype(np.uint8)
    write_png(args.out, image)

    counts = {}
    for name, *_ in design["components"]:
        queue = QUEUE_NAME.match(name)
        if queue:
            counts[queue.group(1)] = counts.get(queue.group(1), 0) + 1
    height = window[3] - window[1] if args.window else die[3] - die[1] if args.whole else die[3] - strip_bottom
    shown = "window" if args.window else "die" if args.whole else "strip"
    print(f"{args.out}: {image.shape[1]} x {image.shape[0]} pixels, {shown} "
          f"{window[2] - window[0]:.2f} x {height:.2f} um, {len(design['regions'])} regions, "
          f"queue cells {', '.join(f'{key}: {value}' for key, value in sorted(counts.items())) or 'none'}"
          + (f", {len(marked_cells)} cells and {len(marked)} wire pieces marked"
             if args.mark_cells or args.mark_pattern or marked_nets or args.mark_wires else ""))


if __name__ == "__main__":
    main()
