#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

# PORT GROUPS
# Bits per channel of the ports that are sliced by channel. Other ports are
# grouped by the family below, or else by their own name.
CHANNEL_BITS = {
    "cmp_data": 32, "cmp_valid": 1,
    "feed_data": 64, "feed_valid": 1, "feed_ready": 1,
    "flag_lock": 1, "flag_pass": 1, "flag_fail": 1,
}
FAMILY = {
    "hsel": "ahb inputs", "haddr": "ahb inputs", "htrans": "ahb inputs", "hwrite": "ahb inputs",
    "hsize": "ahb inputs", "hwdata": "ahb inputs", "hready": "ahb inputs",
    "hrdata": "ahb outputs", "hreadyout": "ahb outputs", "hresp": "ahb outputs",
    "div_rst_n": "wclk resets", "wrst_n": "wclk resets",
    "scan_en": "test controls", "test_mode": "test controls",
}
EDGES = ["south", "west", "north", "east"]

DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
PIN_HEAD = re.compile(r"^- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)$")
PIN_LAYER = re.compile(r"^\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$")


class DefError(Exception):
    pass


def read_pins(path):
    lines = [line.strip() for line in open(path)]
    units = die = None
    for line in lines:
        if UNITS.match(line):
            units = int(UNITS.match(line).group(1))
        elif DIEAREA.match(line):
            die = [int(value) for value in DIEAREA.match(line).groups()]
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA line")
    starts = [index for index, line in enumerate(lines) if line.startswith("PINS ")]
    if len(starts) != 1 or "END PINS" not in lines:
        raise DefError(f"{path}: no single PINS section")
    start, end = starts[0], lines.index("END PINS")
    header = re.fullmatch(r"PINS (\d+) ;", lines[start])
    if not header:
        raise DefError(f"{path}:{start + 1}: PINS header not understood: {lines[start]}")
    declared = int(header.group(1))

    pins = []
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if PIN_HEAD.match(line):
            name, direction, use = PIN_HEAD.match(line).groups()
            pins.append({"name": name, "direction": direction.lower(), "use": use, "shapes": [], "place": None})
        elif not pins:
            raise DefError(f"{path}:{number}: pin data before the first pin: {line}")
        elif line == "+ PORT":
            continue
        elif PIN_LAYER.match(line):
            layer, *box = PIN_LAYER.match(line).groups()
            pins[-1]["shapes"].append((layer, [int(value) for value in box]))
        elif PIN_PLACE.match(line):
            if pins[-1]["place"] is not None:
                raise DefError(f"{path}:{number}: {pins[-1]['name']} has more than one port, not handled here")
            _, x, y, orientation = PIN_PLACE.match(line).groups()
            if orientation != "N":
                raise DefError(f"{path}:{number}: {pins[-1]['name']} is turned ({orientation}), not handled here")
            pins[-1]["place"] = (int(x), int(y))
        else:
            raise DefError(f"{path}:{number}: line not understood: {line}")
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} read")
    return units, die, pins


# SIGNAL PINS
def place_pin(pin, units, die):
    if pin["place"] is None:
        raise DefError(f"{pin['name']}: not placed")
    if len(pin["shapes"]) != 1:
        raise DefError(f"{pin['name']}: {len(pin['shapes'])} shapes, expected one")
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    px, py = pin["place"]
    box = (px + x0, py + y0, px + x1, py + y1)
    touches = [edge for edge, hit in zip(EDGES, [box[1] <= die[1], box[0] <= die[0], box[3] >= die[3], box[2] >= die[2]]) if hit]
    if len(touches) != 1:
        raise DefError(f"{pin['name']}: on {len(touches)} die edges, expected exactly one")
    edge = touches[0]
    along = (box[0] + box[2]) / 2 if edge in ("south", "north") else (box[1] + box[3]) / 2
    return {"name": pin["name"], "direction": pin["direction"], "layer": layer, "edge": edge, "along": along / units}


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_key(name):
    base, index = split_name(name)
    if base in CHANNEL_BITS and index is not None:
        return f"channel {index // CHANNEL_BITS[base]}"
    return FAMILY.get(base, base)


def bus_label(names):
    bits = defaultdict(list)
    order = []
    for name in names:
        base, index = split_name(name)
        if base not in bits:
            order.append(base)
        bits[base].append(index)
    parts = []
    for base in order:
        indices = bits[base]
        if indices == [None]:
            parts.append(f"``{base}``")
        elif len(indices) == 1:
            parts.append(f"``{base}[{indices[0]}]``")
        else:
            high, low = max(indices), min(indices)
            if sorted(indices) != list(range(low, high + 1)):
                raise DefError(f"{base}: bits {sorted(indices)} are not one range on this edge")
            parts.append(f"``{base}[{high}:{low}]``")
    return ", ".join(parts)


# TABLES
def list_table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}".rstrip())
        out.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Pin map of a block by edge and layer, from its DEF, as reStructuredText tables.")
    parser.add_argument("def_file", nargs="?", default="build/cdr_top/final.def")
    options = parser.parse_args()

    try:
        units, die, pins = read_pins(options.def_file)
        signals = [place_pin(pin, units, die) for pin in pins if pin["use"] == "SIGNAL"]
        supplies = [pin["name"] for pin in pins if pin["use"] != "SIGNAL"]
        if not signals:
            raise DefError(f"{options.def_file}: no signal pins")
        layers = sorted({pin["layer"] for pin in signals}, key=lambda layer: (len(layer), layer))

        counts = Counter((pin["edge"], pin["layer"]) for pin in signals)
        summary = []
        for edge in EDGES:
            on_edge = [pin for pin in signals if pin["edge"] == edge]
            if on_edge:
                summary.append([edge.capitalize()] + [str(counts[edge, layer]) for layer in layers] + [str(len(on_edge))])
        summary.append(["All"] + [str(sum(counts[edge, layer] for edge in EDGES)) for layer in layers] + [str(len(signals))])

        groups = defaultdict(list)
        for pin in signals:
            groups[pin["edge"], group_key(pin["name"])].append(pin)
        rows = []
        for (edge, key), members in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), min(pin["along"] for pin in item[1]))):
            members.sort(key=lambda pin: (split_name(pin["name"])[0], -(split_name(pin["name"])[1] or 0)))
            directions = "/".join(sorted({pin["direction"] for pin in members}))
            by_layer = Counter(pin["layer"] for pin in members)
            low, high = min(pin["along"] for pin in members), max(pin["along"] for pin in members)
            span = f"{low:,.2f}" if low == high else f"{low:,.2f} to {high:,.2f}"
            rows.append([edge.capitalize(), bus_label([pin["name"] for pin in members]), directions]
                        + [str(by_layer[layer]) if by_layer[layer] else "" for layer in layers] + [span])
    except (DefError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    print(f".. Generated by scripts/pin_map.py from {options.def_file}: "
          f"{width:,.2f} x {height:,.2f} um, {len(signals)} signal pins, supply pins {', '.join(supplies)}.")
    print()
    print(list_table("Signal pins by edge and layer", ["Edge"] + layers + ["All"], summary))
    print()
    print(list_table("Pin groups (span along the edge in um, x on south and north, y on west and east)",
                     ["Edge", "Ports", "Dir"] + layers + ["Span (um)"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
