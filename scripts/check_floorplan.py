#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

LEFS = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
        "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NORTH_PIN_CLEARANCE = 820.0
# The outline starts at 52% (cells after the scan swap and macros over the
# core), read on the netlist that placement starts from, within one point.
# Placement adds buffers, and an outline that leaves the placed partition
# below 45% is oversized, one above 60% is hard to route.
UTILIZATION_START = 0.52
UTILIZATION_START_TOLERANCE = 0.01
UTILIZATION_PLACED = (0.45, 0.60)
TOLERANCE = 0.01
# The outline of the first layout, which the start check must reject.
OLD_SIDE = 1179.36


# SETTINGS AND VIEWS

def read_settings(path):
    """Plain 'set name value' lines of the flow's configuration."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            value = match.group(2).strip("{}")
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def lef_sizes():
    sizes = {}
    for pattern in LEFS:
        for path in sorted(Path("/").glob(os.path.expandvars(pattern).lstrip("/"))):
            macro = None
            for line in path.read_text().splitlines():
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF

def statements(section):
    """The '- name ... ;' statements of a DEF section, as lists of words."""
    text = re.sub(r"#.*", "", section)
    return [part.split() for part in re.split(r";\s*\n", text) if part.strip().startswith("-")]


def read_def(text):
    design = {"components": [], "pins": [], "rows": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.MULTILINE):
        design["rows"].append([float(value) for value in match.groups()[1:]] + [units])

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    for words in statements(components.group(1)):
        entry = {"name": words[1].replace("\\", ""), "master": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["x"] = float(words[index + 2]) / units
                entry["y"] = float(words[index + 3]) / units
                entry["orientation"] = words[index + 5]
        design["components"].append(entry)

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    for words in statements(pins.group(1)):
        entry = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "shapes": []}
        layer, rect = None, None
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                rect = [float(words[index + offset]) / units for offset in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER") and layer:
                x, y = float(words[index + 2]) / units, float(words[index + 3]) / units
                entry["shapes"].append((layer, place_rect(rect, x, y, words[index + 5])))
                layer = None
        design["pins"].append(entry)

    # Layers of routed signal wires, where the DEF has any.
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1))) if nets else set()
    return design


def place_rect(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    corners = {"N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
               "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
               "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
               "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)]}[orientation]
    xs = [corner[0] + x for corner in corners]
    ys = [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# CHECKS

class Report:
    def __init__(self, listed=None):
        self.failed = 0
        self.missed = 0
        self.listed = listed or {}

    def check(self, name, passed, detail):
        # A miss that signoff/pending lists is printed with its reason and does not fail the run.
        key = name.replace(" ", "_")
        if not passed and key in self.listed:
            print(f"MISS  {name:22s} {detail} (listed: {self.listed[key]})")
            self.missed += 1
            return
        print(f"{'PASS' if passed else 'FAIL'}  {name:22s} {detail}")
        self.failed += not passed


def listed_misses(path, prefix):
    """Rows of the pending list for this check: 'PREFIX_ITEM  reason'."""
    listed = {}
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith(prefix + "_") and not line.lstrip().startswith("#"):
                listed[words[0][len(prefix) + 1:]] = words[1].strip() if len(words) > 1 else ""
    return listed


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def check(design, settings, report):
    sizes = lef_sizes()
    west, south, east, north = design["die"]
    side = settings["partition_side"]
    report.check("outline", abs(east - west - side) < TOLERANCE and abs(north - south - side) < TOLERANCE,
                 f"die {east - west:.2f} x {north - south:.2f} um, settings {side:.2f} um square")

    # Core box from the rows, before the macros cut them.
    row_boxes = [(x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units)
                 for x, y, count_x, count_y, step_x, step_y, units in design["rows"]]
    row_height = sizes["sg13g2_inv_1"][1]
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[1] for box in row_boxes) + row_height)

    # Macros by master name and instance pattern.
    placed = [entry for entry in design["components"] if entry["status"]]
    unplaced = [entry["name"] for entry in design["components"] if not entry["status"]]
    report.check("placed", not unplaced, f"{len(placed)} instances placed, {len(unplaced)} not")
    boxes = {}
    for entry in placed:
        width, height = sizes[entry["master"]]
        if entry["orientation"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[entry["name"]] = (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)
    macros = [entry for entry in placed if entry["master"].startswith("RM_IHPSG13")]

    # Expected buffer northwest (R0), care buffer southwest (MX), capture buffer
    # at the east end of the band between their halos, R0 or MX, never turned.
    halo = settings["macro_halo"]
    plan = {"expected": ("N",), "care": ("FS",), "capture": ("N", "FS")}
    found = {}
    for role, orientations in plan.items():
        matches = [entry for entry in macros if entry["master"] == settings[f"{role}_master"]
                   and fnmatch.fnmatchcase(entry["name"], settings[f"{role}_pattern"])]
        if len(matches) != 1:
            report.check(f"macro {role}", False, f"{len(matches)} instances of {settings[f'{role}_master']} "
                         f"match {settings[f'{role}_pattern']}")
            continue
        found[role] = (matches[0], boxes[matches[0]["name"]])
    wanted = {
        "expected": ("in the northwest corner of the core",
                     lambda box: abs(box[0] - core[0]) < TOLERANCE and abs(box[3] - core[3]) < TOLERANCE),
        "care": ("in the southwest corner of the core",
                 lambda box: abs(box[0] - core[0]) < TOLERANCE and abs(box[1] - core[1]) < TOLERANCE),
    }
    if {"expected", "care"} <= found.keys():
        band = (found["care"][1][3] + halo, found["expected"][1][1] - halo)
        wanted["capture"] = (f"at the core's east edge within the band {band[0]:.2f} to {band[1]:.2f} um, halo included",
                             lambda box: abs(box[2] - core[2]) < TOLERANCE
                             and box[1] - halo >= band[0] - TOLERANCE and box[3] + halo <= band[1] + TOLERANCE)
    for role, (entry, box) in found.items():
        where, placed_well = wanted.get(role, ("beside the band", lambda box: False))
        report.check(f"macro {role}", entry["orientation"] in plan[role] and placed_well(box),
                     f"{entry['name']} {entry['orientation']} at ({box[0]:.2f}, {box[1]:.2f}); "
                     f"wanted {' or '.join(plan[role])} {where}")
    found = {role: box for role, (entry, box) in found.items()}
    report.check("macro count", len(macros) == len(plan), f"{len(macros)} macros, {len(plan)} planned")

    # Keep-outs: no standard cell within the halo of a macro.
    intruders = []
    for macro in macros:
        box = boxes[macro["name"]]
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders += [entry["name"] for entry in placed
                      if entry not in macros and overlaps(boxes[entry["name"]], keep_out)]
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells inside a {halo:.1f} um macro halo" + (f", first {intruders[0]}" if intruders else ""))

    # Utilization: cells and macros over the core.
    used = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1] for entry in placed)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    low, high = UTILIZATION_PLACED
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% placed (allowed {100 * low:.0f} to {100 * high:.0f}%, "
                 f"start target {100 * UTILIZATION_START:.0f}%)")

    # Pins: comparator pins in the south gap, the rest on the north edge east of the clearance.
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    misplaced, wrong_layer = [], []
    for pin in signal_pins:
        if not pin["shapes"]:
            misplaced.append(f"{pin['name']} unplaced")
            continue
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(f"{pin['name']} on {layer}")
            if pin["name"].startswith("cmp_"):
                segment = (found["care"][2], core[2]) if "care" in found else (east, west)
                good = abs(box[1] - south) < TOLERANCE and box[0] >= segment[0] and box[2] <= segment[1]
                where = "south edge east of the care buffer"
            else:
                good = abs(box[3] - north) < TOLERANCE and box[0] - west >= NORTH_PIN_CLEARANCE
                where = f"north edge, {NORTH_PIN_CLEARANCE:.0f} um or more from the west edge"
            if not good:
                misplaced.append(f"{pin['name']} at ({box[0]:.2f}, {box[1]:.2f}) not on the {where}")
    report.check("pin sides", not misplaced,
                 f"{len(signal_pins)} signal pins" + (f", {len(misplaced)} misplaced: {'; '.join(misplaced[:4])}" if misplaced else
                                                      ", comparator pins south, east of the care buffer, others north"))
    west_east = [pin["name"] for pin in signal_pins for _, box in pin["shapes"]
                 if box[0] < west + TOLERANCE or box[2] > east - TOLERANCE]
    report.check("west and east edges", not west_east, f"{len(west_east)} pins" + (f": {west_east[:4]}" if west_east else ""))
    report.check("north clearance", settings["north_pin_start"] >= NORTH_PIN_CLEARANCE,
                 f"settings start north pins at {settings['north_pin_start']:.1f} um")

    # Routing layers and supply pins.
    low_layer, high_layer = settings["signal_layer_min"], settings["signal_layer_max"]
    wrong_layer += [f"wires on {layer}" for layer in sorted(design["wire_layers"] - set(SIGNAL_LAYERS))]
    report.check("routing layers", low_layer in SIGNAL_LAYERS and high_layer == SIGNAL_LAYERS[-1] and not wrong_layer,
                 f"signals on {low_layer} to {high_layer}" + (f"; {wrong_layer[:4]}" if wrong_layer else "")
                 + (f", routed on {', '.join(sorted(design['wire_layers']))}" if design["wire_layers"] else ", not routed yet"))
    supply_layers = {layer for pin in design["pins"] if pin["use"] in ("POWER", "GROUND") for layer, _ in pin["shapes"]}
    report.check("supply pins", supply_layers == {settings["strap_layer"]},
                 f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")

    # Supply straps on the pitch and offset that the top continues.
    pitch, offset = settings["strap_pitch"], settings["strap_offset"]
    strays = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        start = offset if pin["use"] == "POWER" else offset + pitch / 2
        for _, box in pin["shapes"]:
            centre = (box[0] + box[2]) / 2 - west
            steps = (centre - start) / pitch
            if abs(steps - round(steps)) * pitch > TOLERANCE:
                strays.append(f"{pin['name']} at {centre:.2f}")
    report.check("strap pitch", not strays, f"straps every {pitch:.2f} um from {offset:.2f} um (VDD), "
                 f"VSS half a pitch east" + (f"; off the pitch: {strays[:4]}" if strays else ""))


def check_start(design, settings, report):
    """Utilization of the netlist that placement starts from, over the core."""
    sizes = lef_sizes()
    row_boxes = [(x / units, y / units, (x + count_x * step_x) / units, (y + count_y * step_y) / units)
                 for x, y, count_x, count_y, step_x, step_y, units in design["rows"]]
    row_height = sizes["sg13g2_inv_1"][1]
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[1] for box in row_boxes) + row_height)
    scan_flops = sum(1 for entry in design["components"] if entry["master"].startswith("sg13g2_sdf"))
    plain_flops = sum(1 for entry in design["components"] if entry["master"].startswith("sg13g2_dfrbp"))
    used = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1] for entry in design["components"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    report.check("scan swap", scan_flops > 0 and plain_flops == 0,
                 f"{scan_flops} scan flops and {plain_flops} plain flops at the start of placement")
    report.check("start utilization", abs(utilization - UTILIZATION_START) <= UTILIZATION_START_TOLERANCE,
                 f"{100 * utilization:.1f}% ({used:,.0f} um2 of cells and macros over a "
                 f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core; target "
                 f"{100 * UTILIZATION_START:.0f}% within {100 * UTILIZATION_START_TOLERANCE:.0f} point)")


def spoil_outline(text, side, settings):
    """A copy of the start DEF with the outline and core of the first layout's square."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    size = round(side * units)
    text = re.sub(r"DIEAREA\s*\([^)]*\)\s*\([^)]*\)", f"DIEAREA ( 0 0 ) ( {size} {size} )", text, count=1)
    row = re.search(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+",
                    text, re.MULTILINE)
    site, step = row.group(1), int(row.group(2))
    x = round(settings["core_margin_x"] * units)
    y = round(settings["core_margin_y"] * units)
    height = round(lef_sizes()["sg13g2_inv_1"][1] * units)
    count = (size - 2 * x) // step
    top = y + ((size - 2 * y) // height - 1) * height
    rows = "".join(f"ROW ROW_OLD_{index} {site} {x} {row_y} N DO {count} BY 1 STEP {step} 0 ;\n"
                   for index, row_y in enumerate((y, top)))
    return re.sub(r"^(ROW\s)", rows + r"\1", text, count=1, flags=re.MULTILINE)


def spoil(text, settings):
    """A copy with the care buffer unmirrored and a north pin moved to the west edge."""
    pattern = settings["care_pattern"].replace("*", "")
    text = re.sub(r"(- \S*" + re.escape(pattern) + r"\S* \S+ \+ \w+ \( -?\d+ -?\d+ \) )FS", r"\1N", text, count=1)
    text = re.sub(r"(- reg_sel \+ NET reg_sel .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+) \) \w+",
                  lambda match: f"{match.group(1)}0 {int(match.group(3)) // 2} ) E", text, count=1, flags=re.DOTALL)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the partition")
    parser.add_argument("--start-def", help="DEF that placement starts from, for the start utilization")
    parser.add_argument("--config", required=True, help="the flow's configuration (config.tcl)")
    parser.add_argument("--spoil", metavar="DEF", help="write a spoiled copy here and check that instead")
    parser.add_argument("--pending", help="pending list whose rows floorplan_NAME_ITEM mark listed misses")
    parser.add_argument("--name", default="cdr_chan", help="level name in the pending keys")
    args = parser.parse_args()

    settings = read_settings(args.config)
    text = Path(args.def_file).read_text()
    if args.spoil:
        text = spoil(text, settings)
        Path(args.spoil).write_text(text)
        print(f"checking a spoiled copy, {args.spoil}")
    report = Report(listed_misses(args.pending, f"floorplan_{args.name}") if not args.spoil else {})
    check(read_def(text), settings, report)
    if args.start_def:
        start = Path(args.start_def).read_text()
        if args.spoil:
            start = spoil_outline(start, OLD_SIDE, settings)
            Path(args.spoil).with_suffix(".start.def").write_text(start)
            print(f"start utilization read on a copy with the {OLD_SIDE:.2f} um outline")
        check_start(read_def(start), settings, report)
    print(f"{report.failed} failed, {report.missed} listed misses")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, AttributeError, OSError) as error:
        # A check that cannot run must not read as an ordinary failure.
        print(f"check could not run: {error!r}")
        sys.exit(2)
