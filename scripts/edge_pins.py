#!/usr/bin/env python3
"""Write the west and east edge pins of an abstract, or all of its signal pins, as a Tcl table for the floorplan."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, or the outline and pins that compare_abstracts.py dumped")
    parser.add_argument("--out", required=True)
    parser.add_argument("--all-edges", action="store_true", help="keep the pins of the south and north edges too")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"{args.lef}: no SIZE")
    width = float(size.group(1))

    rows = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s+RECT ([-\d.\s]+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"{args.lef}: pin {name} has {len(shapes)} shapes, one expected")
        layer, corners = shapes[0]
        west, south, east, north = (float(value) for value in corners.split())
        if not args.all_edges and east < width - 1e-3 and west > 1e-3:
            continue
        rows.append((name, layer, west, south, east, north))

    if not rows:
        sys.exit(f"{args.lef}: no signal pin on the edges asked for")
    lines = [f"# Written by scripts/edge_pins.py from {args.lef}: port, layer, west, south, east, north (um).",
             "set edge_pins {"]
    for row in sorted(rows, key=lambda row: (row[2] > 0, row[3], row[0])):
        lines.append("    {{{}}} {} {:g} {:g} {:g} {:g}".format(*row))
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(rows)} pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
