#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_lef_pins(paths):
    """Pin centres of the block macros, in microns from the macro's origin (R0)."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def pin_point(component, pin, macros):
    master, x, y, orient = component
    if master not in macros:
        return x, y
    width, height, pins = macros[master]
    if pin not in pins:
        return x + width / 2, y + height / 2
    px, py = pins[pin]
    if orient == "MX":
        py = height - py
    elif orient == "MY":
        px = width - px
    elif orient == "R180":
        px, py = width - px, height - py
    return x + px, y + py


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"no {name} section in the DEF")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description="Nets that cross vertical lines in the top's north strip.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the partition and the macros")
    parser.add_argument("--x", type=float, nargs="+", required=True, help="lines to count at, um")
    parser.add_argument("--profile", type=float, nargs=2, metavar=("WEST", "EAST"),
                        help="also give the largest count of placed spans over this range, in 10 um steps")
    parser.add_argument("--share", action="store_true",
                        help="with --profile, also give the largest share D / T(h) of the east-west tracks, "
                             "over a fail log macro and elsewhere")
    args = parser.parse_args()
    if args.share and not args.profile:
        sys.exit("--share needs --profile")

    macros = read_lef_pins(args.lef)
    text = Path(args.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("no DIEAREA in the DEF")
    die_north = int(die.group(4)) / scale

    components = {}
    strip_south = 0.0
    for match in re.finditer(r"- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             section(text, "COMPONENTS")):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        components[name] = (master, x, y, match.group(5))
        if master == "cdr_chan":
            strip_south = max(strip_south, y + macros[master][1])
    if not strip_south:
        sys.exit("no cdr_chan instance in the DEF")

    ports = {}
    for match in re.finditer(r"- (\S+) \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "PINS"), re.S):
        ports[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)

    spans = {}
    crossings = {x: defaultdict(set) for x in args.x}
    routed = False
    for net in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = net.split(None, 1)[0]
        head = net.split("+", 1)[0]
        points = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance == "PIN":
                if pin in ports:
                    points.append(ports[pin])
            elif instance in components:
                points.append(pin_point(components[instance], pin, macros))
        if len(points) > 1 and max(y for _, y in points) > strip_south:
            spans[name] = (min(x for x, _ in points), max(x for x, _ in points))
        for layer, wire in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d*]+)? \)| \w+)+)", net):
            routed = True
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", wire):
                if previous is not None:
                    x = previous[0] if x == "*" else int(x) / scale
                    y = previous[1] if y == "*" else int(y) / scale
                    if y == previous[1] and y > strip_south:
                        for line in args.x:
                            if min(x, previous[0]) < line < max(x, previous[0]):
                                crossings[line][layer].add(name)
                else:
                    x, y = int(x) / scale, int(y) / scale
                previous = (x, y)

    print(f"strip from y = {strip_south:.2f} um")
    for line in args.x:
        placed = sum(1 for west, east in spans.values() if west < line < east)
        text_line = f"x = {line:.1f} um: {placed} nets span the line by their pins"
        if routed:
            layers = crossings[line]
            nets = set().union(*layers.values()) if layers else set()
            by_layer = ", ".join(f"{layer} {len(layers[layer])}" for layer in sorted(layers))
            text_line += f"; {len(nets)} nets cross it routed ({by_layer})"
        print(text_line)
    if args.profile:
        west, east = args.profile
        counts = Counter()
        line = west
        while line <= east:
            counts[line] = sum(1 for a, b in spans.values() if a < line < b)
            line += 10.0
        worst = max(counts, key=counts.get)
        print(f"most spans over {west:.0f} to {east:.0f} um: {counts[worst]} at x = {worst:.0f} um")
        if args.share:
            height = die_north - strip_south
            # The fail log macros are the blocks in the strip taller than any cell row.
            blocks = [(x, macros[master][0], macros[master][1]) for master, x, y, _ in components.values()
                      if master != "cdr_chan" and master in macros and y >= strip_south
                      and macros[master][1] > 50.0]
            shares = {}
            for line, count in counts.items():
                over = [block for block in blocks if block[0] < line < block[0] + block[1]]
                tracks = track_capacity(height, over[0][2] if over else 0.0)
                shares[line] = (count / tracks, count, tracks, bool(over))
            for where, wanted in (("over a fail log macro", True), ("elsewhere", False)):
                lines = [line for line in shares if shares[line][3] == wanted]
                if not lines:
                    print(f"largest share {where}: no such line")
                    continue
                line = max(lines, key=lambda value: shares[value][0])
                share, count, tracks, _ = shares[line]
                print(f"largest share {where}: D / T = {count} / {tracks:.0f} = {share:.2f} at x = {line:.0f} um")


# East-west tracks that global route offers across a vertical cut of a strip of
# the given height: Metal3 and Metal5 at 0.42 um, less the router's adjustments
# (0.3 and 0.1). Over a fail log macro Metal3 stops at the macro, and the
# macro's Metal5 straps take about 60 tracks.
def track_capacity(height, macro_height):
    pitch = 0.42
    if macro_height:
        return 0.9 * (height / pitch - 60) + 0.7 * (height - macro_height) / pitch
    return 0.9 * height / pitch + 0.7 * height / pitch


if __name__ == "__main__":
    main()
