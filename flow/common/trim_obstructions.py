"""Cut an abstract's obstructions out of its pin shapes."""

import argparse
import re
import sys


# TECHNOLOGY
def layer_units(tech_path):
    """Database units a micron of the technology LEF."""
    database = re.search(r"DATABASE\s+MICRONS\s+([\d.]+)", open(tech_path).read())
    if not database:
        raise ValueError(f"no DATABASE MICRONS in {tech_path}")
    return int(float(database.group(1)))


# ABSTRACT
def to_units(words, units):
    return tuple(round(float(word) * units) for word in words)


def read_pins(lines, units):
    """Every pin shape of the macro, by layer."""
    pins = {}
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if re.match(r"^  PIN\s", line):
            pin = words[1]
        elif pin and re.match(r"^  END\s", line):
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["POLYGON"]:
            raise ValueError(f"pin {pin} has a polygon on {layer}, which is not handled")
        elif pin and words[:1] == ["RECT"]:
            pins.setdefault(layer, []).append(to_units(words[-5:-1], units))
    return pins


def subtract(rect, cutter):
    """Pieces of rect outside cutter."""
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cutter
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    pieces = []
    if cx1 > x1:
        pieces.append((x1, y1, cx1, y2))
    if cx2 < x2:
        pieces.append((cx2, y1, x2, y2))
    middle = (max(x1, cx1), min(x2, cx2))
    if cy1 > y1:
        pieces.append((middle[0], y1, middle[1], cy1))
    if cy2 < y2:
        pieces.append((middle[0], cy2, middle[1], y2))
    return pieces


def trim(rect, cutters):
    pieces = [rect]
    for cutter in cutters:
        pieces = [piece for part in pieces for piece in subtract(part, cutter)]
    return pieces


def number(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--drop-layer", action="append", default=[], help="obstruction layer to leave out")
    arguments = parser.parse_args()

    units = layer_units(arguments.tech)
    lines = open(arguments.lef).read().split("\n")
    pins = read_pins(lines, units)

    # Obstructions are cut out of every pin shape on their layer, since the
    # router above takes the block's own wire inside a pin for a foreign shape
    # beside its wire on the pin. They are not cut back further: the block's own
    # wire beside a pin is real metal, and with the obstructions cut back by
    # the layer's spacing the top's router left 30 notches and spacing faults
    # against it that sign-off's DRC found (top-signoff-20).
    cutters = {layer: list(shapes) for layer, shapes in pins.items()}

    # OBSTRUCTIONS
    output = []
    in_obstruction = False
    layer = None
    cut = 0
    pieces = 0
    dropped = 0
    for line in lines:
        words = line.split()
        if re.match(r"^\s*OBS\s*$", line):
            in_obstruction = True
        elif in_obstruction and re.match(r"^\s*END\s*$", line):
            in_obstruction = False
            layer = None
        elif in_obstruction and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obstruction and words[:1] == ["POLYGON"]:
            raise ValueError(f"obstruction polygon on {layer}, which is not handled")
        if in_obstruction and layer in arguments.drop_layer:
            dropped += words[:1] == ["RECT"]
            continue
        if not in_obstruction or words[:1] != ["RECT"]:
            output.append(line)
            continue
        rect = to_units(words[-5:-1], units)
        near = [cutter for cutter in cutters.get(layer, [])
                if cutter[0] < rect[2] and cutter[2] > rect[0] and cutter[1] < rect[3] and cutter[3] > rect[1]]
        if not near:
            output.append(line)
            continue
        cut += 1
        head = line[:len(line) - len(line.lstrip())] + " ".join(words[:-5])
        for piece in trim(rect, near):
            pieces += 1
            output.append(f"{head}  {' '.join(number(value, units) for value in piece)} ;")

    with open(arguments.lef, "w") as target:
        target.write("\n".join(output))
    print(f"trim obstructions: {cut} rectangles cut into {pieces} at {sum(map(len, pins.values()))} pin shapes,"
          f" {dropped} rectangles dropped on {' '.join(arguments.drop_layer) or 'no layer'}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"trim obstructions: {error}", file=sys.stderr)
        sys.exit(1)
