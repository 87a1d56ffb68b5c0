#!/usr/bin/env python3
"""Cell area and rows of the top's north strip, and the strip height that the area alone needs."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_settings

PARTITION = "cdr_chan"
FILLERS = re.compile(r"sg13g2_(fill|decap)_")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_fences(text, units):
    """Fence boxes by region, and the region of each grouped instance."""
    boxes = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.MULTILINE | re.DOTALL)
    for match in re.finditer(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", section.group(1) if section else ""):
        points = [float(value) / units for value in re.findall(r"-?\d+", match.group(2))]
        boxes[match.group(1)] = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]
    members = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.MULTILINE | re.DOTALL)
    for statement in re.split(r";\s*\n", section.group(1) if section else ""):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or "REGION" not in words:
            continue
        region = words[words.index("REGION") + 1]
        for name in words[2:words.index("+")]:
            members[name.replace("\\", "")] = region
    return boxes, members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells, the macros and the partition")
    parser.add_argument("--config", required=True, help="the top's flow settings")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes = lef_sizes(args.lef)
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = read_def(text)
    boxes, members = read_fences(text, units)
    die_west, die_south, die_east, die_north = design["die"]

    partitions = [entry for entry in design["components"] if entry["master"] == PARTITION]
    if len(partitions) != 4:
        sys.exit(f"expected four {PARTITION} instances, found {len(partitions)}")
    strip_south = max(entry["y"] + sizes[PARTITION][1] for entry in partitions)
    height = die_north - strip_south

    if "CoreSite" not in sizes:
        sys.exit("no size of the site CoreSite in the LEF files")
    rows = 0.0
    for x, y, count, _, step, _, row_units in design["rows"]:
        if y / row_units >= strip_south:
            rows += count * step / row_units * sizes["CoreSite"][1]

    missing = sorted({entry["master"] for entry in design["components"] if entry["master"] not in sizes})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing[:5])}")
    fenced = {name: 0.0 for name in boxes}
    free = 0.0
    blocks = []
    for entry in design["components"]:
        if entry.get("y") is None or entry["y"] < strip_south or FILLERS.match(entry["master"]):
            continue
        width, tall = sizes[entry["master"]]
        if tall > 50.0:
            blocks.append((entry["name"], width, tall))
            continue
        region = members.get(entry["name"])
        if region in fenced:
            fenced[region] += width * tall
        else:
            free += width * tall
    cells = free + sum(fenced.values())

    fence_rows = {name: sum((box[2] - box[0]) * (box[3] - box[1]) for box in region_boxes)
                  for name, region_boxes in boxes.items()}
    strip_fences = {name: area for name, area in fence_rows.items() if boxes[name][0][1] >= strip_south}
    free_rows = rows - sum(strip_fences.values())

    print(f"strip {die_east - die_west:.2f} x {height:.2f} um from y = {strip_south:.2f} um")
    print(f"rows {rows:,.0f} um2, cells {cells:,.0f} um2, utilization {100 * cells / rows:.1f}%")
    for name in sorted(strip_fences):
        print(f"fence {name}: {fence_rows[name]:,.0f} um2, cells {fenced[name]:,.0f} um2, "
              f"fill {100 * fenced[name] / fence_rows[name]:.1f}%")
    print(f"outside the fences: rows {free_rows:,.0f} um2, cells {free:,.0f} um2, "
          f"fill {100 * free / free_rows:.1f}%")

    # The area that the strip's rows must offer: every fence as drawn (each is
    # sized by its cells at its own fill) and the free cells at the placement
    # density. The macros with their halos and bands, the south halo and the
    # core margin have no rows.
    density = settings["place_density"]
    halo = settings["log_halo"]
    band = settings["log_channel"]
    need = sum(strip_fences.values()) + free / density
    row_width = (die_east - die_west) - 2 * settings["core_margin"]
    without_rows = sum((width + 2 * halo) * (tall + band) for _, width, tall in blocks)
    fixed = halo + settings["core_margin"]
    bound = fixed + (need + without_rows) / row_width
    print(f"rows needed {need:,.0f} um2 (fences {sum(strip_fences.values()):,.0f}, free cells at "
          f"{density:.2f} {free / density:,.0f}), macros without rows {without_rows:,.0f} um2")
    print(f"strip height that the area needs: {bound:.0f} um, against {height:.0f} um")


if __name__ == "__main__":
    main()
