#!/usr/bin/env python3
"""Compare the outline and pins of two LEF abstracts of one block."""

import argparse
import re
import sys
from pathlib import Path


def read_abstract(text):
    """Class, size, origin and each pin's direction, use and port shapes."""
    macro = {"pins": {}}
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": set(), "antenna": []}
        elif key == "END" and len(words) == 2 and pin is not None and words[1] == pin:
            pin = None
            layer = None
        elif pin is None:
            continue
        elif key == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif key.startswith("ANTENNA"):
            macro["pins"][pin]["antenna"].append(" ".join(words))
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            corners = tuple(round(float(value), 4) for value in words[-4:])
            macro["pins"][pin]["shapes"].add((layer, corners))
    return macro


def dump(macro, source):
    """A LEF of the outline and pins alone, for a later release to compare with."""
    lines = [f"# Outline and pins of {source}, written by scripts/compare_abstracts.py --dump",
             f"MACRO {macro['name']}", f"  CLASS {macro['class']} ;",
             f"  SIZE {macro['size'][0]:g} BY {macro['size'][1]:g} ;"]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, corners in sorted(pin["shapes"]):
            lines += [f"      LAYER {layer} ;", "        RECT " + " ".join(f"{value:g}" for value in corners) + " ;"]
        lines += ["    END", f"  END {name}"]
    lines.append(f"END {macro['name']}")
    return "\n".join(lines) + "\n"


def spoil(text):
    """Move the first pin rectangle by one track pitch."""
    match = re.search(r"(RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)", text)
    if not match:
        sys.exit("no pin rectangle to move")
    moved = (f"{match.group(1)}{float(match.group(2)) + 0.48:g}{match.group(3)}"
             f"{float(match.group(4)) + 0.48:g}")
    return text[:match.start()] + moved + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", help="abstract of the earlier release, or its --dump")
    parser.add_argument("--after", required=True, help="abstract just written")
    parser.add_argument("--dump", metavar="LEF", help="write the outline and pins of --after here and stop")
    parser.add_argument("--source", default="the abstract", help="what --dump names as its source")
    parser.add_argument("--spoil", action="store_true", help="move one pin of the new abstract first")
    args = parser.parse_args()

    if args.dump:
        Path(args.dump).write_text(dump(read_abstract(Path(args.after).read_text()), args.source))
        return 0
    if not args.before:
        print("FAIL  inputs  no --before abstract")
        return 1
    try:
        before_text = Path(args.before).read_text()
        after_text = Path(args.after).read_text()
    except OSError as error:
        print(f"FAIL  inputs  {error}")
        return 1
    if args.spoil:
        after_text = spoil(after_text)
        print("comparing a copy of the new abstract with one pin moved")
    before = read_abstract(before_text)
    after = read_abstract(after_text)
    failures = 0

    def judge(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name:<18} {detail}")
        failures += 0 if passed else 1

    if not before["pins"] or not after["pins"] or "size" not in before or "size" not in after:
        judge("inputs", False, "an abstract without a size or pins")
        return 1

    # OUTLINE
    for item in ("name", "class", "size", "origin"):
        judge(item, before.get(item) == after.get(item), f"{before.get(item)} and {after.get(item)}")

    # PINS
    names_before = set(before["pins"])
    names_after = set(after["pins"])
    judge("pin names", names_before == names_after,
          f"{len(names_before)} and {len(names_after)}; only before: {sorted(names_before - names_after)[:5]}, "
          f"only after: {sorted(names_after - names_before)[:5]}")
    common = sorted(names_before & names_after)
    kinds = [name for name in common
             if (before["pins"][name]["direction"], before["pins"][name]["use"])
             != (after["pins"][name]["direction"], after["pins"][name]["use"])]
    judge("pin directions", not kinds, f"{len(common)} pins, {len(kinds)} differ {kinds[:5]}")
    moved = [name for name in common if before["pins"][name]["shapes"] != after["pins"][name]["shapes"]]
    shapes = sum(len(before["pins"][name]["shapes"]) for name in common)
    judge("pin shapes", not moved, f"{shapes} port rectangles, {len(moved)} pins differ {moved[:5]}")

    # ANTENNA FIGURES
    # They follow the wires inside the block, so they are reported, not judged.
    if any(before["pins"][name]["antenna"] for name in common):
        changed = [name for name in common if before["pins"][name]["antenna"] != after["pins"][name]["antenna"]]
        print(f"note  antenna figures of {len(changed)} of {len(common)} pins differ, as the routes inside changed")
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
