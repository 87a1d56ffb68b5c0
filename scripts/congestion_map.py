#!/usr/bin/env python3

import argparse
import re
import struct
import zlib
from pathlib import Path

SIZES = {"cdr_chan": (1110.0, 1110.0), "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34)}

DIE = (245, 245, 235)
PARTITION = (215, 215, 215)
MACRO = (120, 120, 120)
FENCE = (190, 210, 250)
FENCE_EDGE = (40, 80, 200)


def read_floorplan(path):
    text = Path(path).read_text()
    die = [int(value) / 1000 for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    fences = []
    for match in re.finditer(r"- (\w+) ((?:\( \d+ \d+ \) \( \d+ \d+ \) )+)\+ TYPE FENCE", text):
        if match.group(1) == "south_band":
            continue
        values = [int(value) / 1000 for value in re.findall(r"\d+", match.group(2))]
        fences += [values[at:at + 4] for at in range(0, len(values), 4)]
    blocks = [(match.group(1), int(match.group(2)) / 1000, int(match.group(3)) / 1000)
              for match in re.finditer(r"- \S+ (" + "|".join(SIZES) + r") \+ FIXED \( (\d+) (\d+) \)", text)]
    cells = [(int(match.group(1)) / 1000, int(match.group(2)) / 1000)
             for match in re.finditer(r"- \S+ sg13g2_\w+ .*?\+ (?:PLACED|FIRM|FIXED) \( (\d+) (\d+) \)", text)]
    return die, fences, blocks, cells


def read_overflow(path):
    edges = []
    for entry in Path(path).read_text().split("violation type:")[1:]:
        over = int(re.search(r"congestion:(\d+)", entry).group(1))
        box = [float(value) for value in
               re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", entry).groups()]
        edges.append((over, box))
    return edges


class Picture:
    def __init__(self, width_um, height_um, scale):
        self.scale = scale
        self.width = int(width_um / scale) + 1
        self.height = int(height_um / scale) + 1
        self.pixels = [[(255, 255, 255)] * self.width for _ in range(self.height)]

    def span(self, box):
        x0, y0, x1, y1 = (int(value / self.scale) for value in box)
        return range(max(x0, 0), min(x1 + 1, self.width)), range(max(y0, 0), min(y1 + 1, self.height))

    def put(self, x, y, colour):
        self.pixels[self.height - 1 - y][x] = colour

    def fill(self, box, colour):
        columns, rows = self.span(box)
        for y in rows:
            for x in columns:
                self.put(x, y, colour)

    def outline(self, box, colour):
        columns, rows = self.span(box)
        for x in columns:
            self.put(x, rows[0], colour)
            self.put(x, rows[-1], colour)
        for y in rows:
            self.put(columns[0], y, colour)
            self.put(columns[-1], y, colour)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in self.pixels)

        def chunk(tag, data):
            return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                               + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Global-route overflow over the top's floorplan, as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the global-routed top")
    parser.add_argument("--report", required=True, help="congestion report of the same global route")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="microns a pixel")
    parser.add_argument("--frame", type=float, default=0.0, help="height in microns, to compare dies of two heights")
    args = parser.parse_args()

    die, fences, blocks, cells = read_floorplan(args.def_file)
    edges = read_overflow(args.report)
    picture = Picture(die[2], max(die[3], args.frame), args.scale)
    picture.fill(die, DIE)
    for master, x, y in blocks:
        width, height = SIZES[master]
        picture.fill((x, y, x + width, y + height), PARTITION if master == "cdr_chan" else MACRO)
    for box in fences:
        picture.fill(box, FENCE)
        picture.outline(box, FENCE_EDGE)

    # Standard cells in grey, darker where they stand closer.
    count = {}
    for x, y in cells:
        key = (int(x / args.scale), int(y / args.scale))
        count[key] = count.get(key, 0) + 1
    for (x, y), number in count.items():
        if 0 <= x < picture.width and 0 <= y < picture.height:
            shade = max(60, 190 - 45 * number)
            picture.put(x, y, (shade, shade, shade))

    # Yellow for one track over the adjusted capacity, dark red for ten and more.
    worst = {}
    for over, box in edges:
        columns, rows = picture.span(box)
        for x in columns:
            for y in rows:
                worst[x, y] = max(worst.get((x, y), 0), over)
    for (x, y), over in worst.items():
        level = min(over, 10) / 10
        picture.put(x, y, (int(255 - 95 * level), int(220 * (1 - level)), 0))
    picture.outline(die, (0, 0, 0))
    picture.write(args.out)
    print(f"{args.out}: {sum(over for over, _ in edges)} tracks over on {len(edges)} gcell edges")


if __name__ == "__main__":
    main()
