#!/usr/bin/env python3
"""Count the cells of a flat netlist by kind, with their area from the kit's LEF."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

STDCELL_LEF = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SRAM_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in sorted(Path("/").glob(os.path.expandvars(pattern).lstrip("/"))):
            macro = None
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_tie(hi|lo)", cell):
        return "tie"
    if re.match(r"sg13g2_(s?df|dl[hl])", cell):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = Counter(cell for cell, _ in INSTANCE.findall(Path(args.netlist).read_text()) if cell not in KEYWORDS)
    sizes = lef_sizes([STDCELL_LEF, SRAM_LEF])
    missing = sorted(cell for cell in cells if cell not in sizes)
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")

    counts, areas = Counter(), Counter()
    for cell, number in cells.items():
        counts[kind(cell)] += number
        areas[kind(cell)] += number * sizes[cell]

    standard = [name for name in ("register", "logic", "buffer", "tie")]
    rows = [(name, counts[name], areas[name]) for name in standard + ["macro"]]
    rows.append(("logic cells without buffers and ties", counts["register"] + counts["logic"],
                 areas["register"] + areas["logic"]))
    rows.append(("standard cells", sum(counts[name] for name in standard), sum(areas[name] for name in standard)))
    rows.append(("all cells", sum(counts.values()), sum(areas.values())))

    print(f"{'kind':40s} {'cells':>8s} {'area um2':>12s}")
    for name, number, area in rows:
        print(f"{name:40s} {number:8d} {area:12.1f}")


if __name__ == "__main__":
    main()
