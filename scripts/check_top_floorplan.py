#!/usr/bin/env python3
"""Hold the top's floorplan and its flow settings to the floorplan targets."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import TOLERANCE, Report, lef_sizes, overlaps, read_def, read_settings

PARTITION = "cdr_chan"
PARTITIONS = 4
CHANNEL_MAX = 30.0
SOUTH_MARGIN_MAX = 50.0
TOP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
EDGES = {
    "south": ["cmp_data*", "cmp_valid*"],
    "north": ["feed_data*", "feed_valid*", "feed_ready*", "flag_*", "lclk_out", "lrst_n"],
    "east": ["hclk_out", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready",
             "hrdata*", "hreadyout", "hresp"],
    "west": ["div_rst_n", "wrst_n", "scan_in*", "scan_out*", "scan_en", "test_mode", "wclk"],
}
RECORD_PINS = ("fail_data", "fail_valid", "fail_ready")
# wclk enters at the southwest corner: on the west edge, below the partitions' north edge.
CORNER_PINS = ["wclk"]


# PARTITION VIEW

def read_partition(path):
    """Size, signal pin boxes and TopMetal1 supply strap centres of the partition's abstract."""
    view = {"pins": {}, "straps": {"VDD": [], "VSS": []}}
    text = Path(path).read_text()
    macro = re.search(r"^MACRO " + PARTITION + r"\b(.*?)^END " + PARTITION, text, re.MULTILINE | re.DOTALL).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro).groups())
    view["size"] = (width, height)
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                box = tuple(float(value) for value in words[1:5])
                if use and use.group(1) in ("POWER", "GROUND"):
                    if layer == TOP_LAYER and box[3] - box[1] > height / 2:
                        view["straps"].setdefault(name, []).append((box[0] + box[2]) / 2)
                else:
                    view["pins"].setdefault(name, []).append((layer, box))
    return view


def matches(name, patterns):
    bare = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), bare) or re.fullmatch(pattern.replace("*", ".*"), name)
               for pattern in patterns)


# CHECKS

def check(design, view, settings, report):
    sizes = lef_sizes()
    west, south, east, north = design["die"]
    placed = [entry for entry in design["components"] if entry["status"]]

    # Partitions in a row along the south edge, all R0.
    chans = sorted((entry for entry in placed if entry["master"] == PARTITION), key=lambda entry: entry["x"])
    width, height = view["size"]
    names = [entry["name"] for entry in chans]
    in_row = (len(chans) == PARTITIONS and names == sorted(names)
              and all(abs(entry["y"] - chans[0]["y"]) < TOLERANCE for entry in chans)
              and chans[0]["y"] - south <= SOUTH_MARGIN_MAX
              and all(entry["orientation"] == "N" for entry in chans))
    report.check("partition row", in_row,
                 f"{len(chans)} partitions " + ", ".join(f"{entry['name']} {entry['orientation']} at "
                                                         f"({entry['x']:.2f}, {entry['y']:.2f})" for entry in chans)
                 + f"; wanted {PARTITIONS} in a row, west to east, R0, within {SOUTH_MARGIN_MAX:.0f} um of the south edge")

    # Channels between partitions.
    channels = [later["x"] - (earlier["x"] + width) for earlier, later in zip(chans, chans[1:])]
    report.check("channels", bool(channels) and all(0 <= channel <= CHANNEL_MAX + TOLERANCE for channel in channels),
                 "channels " + ", ".join(f"{channel:.2f}" for channel in channels) + f" um (at most {CHANNEL_MAX:.0f})")

    # Partition pitch against the strap pitch of the partition's TopMetal1 supply pins.
    power = sorted(view["straps"].get("VDD", []))
    strap_pitch = power[1] - power[0] if len(power) > 1 else 0.0
    pitches = [later["x"] - earlier["x"] for earlier, later in zip(chans, chans[1:])]
    whole = strap_pitch > 0 and all(abs(pitch / strap_pitch - round(pitch / strap_pitch)) * strap_pitch < TOLERANCE
                                    for pitch in pitches)
    report.check("strap pitch", whole and bool(pitches),
                 "partition pitch " + ", ".join(f"{pitch:.2f}" for pitch in pitches)
                 + f" um, strap pitch {strap_pitch:.2f} um"
                 + (f" ({round(pitches[0] / strap_pitch)} straps)" if whole and pitches else ""))

    # Each top macro with its halo against every partition pin: a pin under a
    # macro's span, within one halo of its edge, has no way in on Metal1 to Metal4.
    halo = settings["log_halo"]
    macros = [entry for entry in placed if entry["master"] != PARTITION and entry["master"] in sizes
              and entry["master"].startswith("RM_IHPSG13")]
    blocked = []
    for macro in macros:
        macro_width, macro_height = sizes[macro["master"]]
        keep_out = (macro["x"] - halo, macro["y"] - halo, macro["x"] + macro_width + halo,
                    macro["y"] + macro_height + halo)
        for chan in chans:
            for pin, shapes in view["pins"].items():
                for _, box in shapes:
                    absolute = (chan["x"] + box[0], chan["y"] + box[1], chan["x"] + box[2], chan["y"] + box[3])
                    reach = (absolute[0], absolute[1] - TOLERANCE, absolute[2], absolute[3] + 2 * TOLERANCE)
                    if overlaps(reach, keep_out) or (absolute[0] < keep_out[2] and keep_out[0] < absolute[2]
                                                     and abs(keep_out[1] - absolute[3]) < TOLERANCE):
                        blocked.append(f"{chan['name']}/{pin} under {macro['name']}")
    report.check("macro halos clear of partition pins", bool(macros) and not blocked,
                 f"{len(macros)} macros with a {halo:.0f} um halo against {len(view['pins']) * len(chans)} partition pins"
                 + (f", {len(blocked)} blocked: {'; '.join(blocked[:3])}" if blocked else ""))

    # A band without rows north of each fail log macro carries the strip's
    # east-west wires past it, since the macro blocks Metal1 to Metal4.
    band = settings["log_channel"]
    row_height = sizes["sg13g2_inv_1"][1]
    rows = [(x / units, y / units, (x + count_x * step_x) / units, y / units + row_height)
            for x, y, count_x, count_y, step_x, step_y, units in design["rows"]]
    crossing = []
    for macro in macros:
        macro_width, macro_height = sizes[macro["master"]]
        keep_out = (macro["x"] - halo, macro["y"] + macro_height, macro["x"] + macro_width + halo,
                    macro["y"] + macro_height + band - TOLERANCE)
        crossing += [f"row at y = {row[1]:.2f} over {macro['name']}" for row in rows if overlaps(row, keep_out)]
    report.check("wire band north of the fail log macros", bool(macros) and not crossing,
                 f"{len(macros)} macros, {band:.0f} um above each without rows"
                 + (f", {len(crossing)} rows inside: {'; '.join(crossing[:3])}" if crossing else ""))

    # Each record queue fenced over its own partition's fail record pins, and
    # nowhere outside that partition's span.
    fail_pins = [box for pin, shapes in view["pins"].items() if pin.split("[")[0] in RECORD_PINS
                 for _, box in shapes]
    fail_span = (min(box[0] for box in fail_pins), max(box[2] for box in fail_pins)) if fail_pins else None
    astray = []
    for index, chan in enumerate(chans):
        boxes = design["regions"].get(f"queue{index}", [])
        if not boxes or not fail_span:
            astray.append(f"queue{index} has no fence")
            continue
        outside = [box for box in boxes if box[0] < chan["x"] - TOLERANCE or box[2] > chan["x"] + width + TOLERANCE
                   or box[1] < chan["y"] + height - TOLERANCE]
        over_pins = any(box[0] <= chan["x"] + fail_span[0] + TOLERANCE and box[2] >= chan["x"] + fail_span[1] - TOLERANCE
                        for box in boxes)
        if outside:
            astray.append(f"queue{index} fence reaches beyond {chan['name']}")
        if not over_pins:
            astray.append(f"queue{index} fence not over the fail record pins of {chan['name']}")
    report.check("record queues over their partitions", len(chans) == PARTITIONS and not astray,
                 (f"fail record pins {fail_span[0]:.2f} to {fail_span[1]:.2f} um from each partition's west edge"
                  if fail_span else "no fail record pins in the abstract")
                 + (f"; {'; '.join(astray[:3])}" if astray else ", each queue fenced over its own"))

    # Top pins on their planned edges.
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    misplaced, unplanned = [], []
    for pin in signal_pins:
        edge = next((side for side, patterns in EDGES.items() if matches(pin["name"], patterns)), None)
        if edge is None:
            unplanned.append(pin["name"])
            continue
        for _, box in pin["shapes"]:
            on_edge = {"south": abs(box[1] - south) < TOLERANCE, "north": abs(box[3] - north) < TOLERANCE,
                       "west": abs(box[0] - west) < TOLERANCE, "east": abs(box[2] - east) < TOLERANCE}[edge]
            if pin["name"] in CORNER_PINS and chans:
                on_edge = on_edge and box[3] <= chans[0]["y"] + height
            if not on_edge:
                misplaced.append(f"{pin['name']} at ({box[0]:.2f}, {box[1]:.2f}) not on the {edge} edge")
        if not pin["shapes"]:
            misplaced.append(f"{pin['name']} unplaced")
    report.check("pin edges", not misplaced and not unplanned,
                 f"{len(signal_pins)} signal pins" + (f", {len(misplaced)} misplaced: {'; '.join(misplaced[:3])}"
                                                      if misplaced else ", each on its planned edge")
                 + (f", {len(unplanned)} with no planned edge: {unplanned[:3]}" if unplanned else ""))

    # Routing layers: signals up to TopMetal1 in the settings, nothing on TopMetal2.
    on_chip_layer = [pin["name"] for pin in design["pins"] for layer, _ in pin["shapes"] if layer == CHIP_LAYER]
    wires = sorted(design["wire_layers"])
    settings_top = [settings.get(key) for key in ("signal_layer_max", "clock_layer_max", "strap_layer")]
    report.check("routing layers", all(value == TOP_LAYER for value in settings_top) and CHIP_LAYER not in wires
                 and not on_chip_layer and not design["special_layers"] & {CHIP_LAYER},
                 f"signals, clocks and straps up to {', '.join(str(value) for value in settings_top)}"
                 + (f"; pins on {CHIP_LAYER}: {on_chip_layer[:3]}" if on_chip_layer else "")
                 + (f"; routed on {', '.join(wires)}" if wires else ", not routed yet")
                 + (f"; supply wires on {', '.join(sorted(design['special_layers']))}" if design["special_layers"] else ""))


def read_regions(text):
    """Boxes of each region of the DEF, in microns."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.MULTILINE | re.DOTALL)
    regions = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( -?\d+ -?\d+ \))+)", section.group(1) if section else "", re.MULTILINE):
        points = [int(value) / units for value in re.findall(r"-?\d+", match.group(2))]
        regions[match.group(1)] = [tuple(points[at:at + 4]) for at in range(0, len(points), 4)]
    return regions


def spoil_queue(text):
    """A copy with the record queue of u_chan1 fenced over u_chan2 instead."""
    section = re.search(r"^REGIONS \d+ ;.*?^END REGIONS", text, re.MULTILINE | re.DOTALL)
    if not section:
        return text
    moved = re.sub(r"^(\s*- queue1 )(.*?);", lambda match: match.group(1) + re.sub(
        r"\( (-?\d+) (-?\d+) \)", lambda point: f"( {int(point.group(1)) + 1140000} {point.group(2)} )",
        match.group(2)) + ";", section.group(0), count=1, flags=re.MULTILINE | re.DOTALL)
    return text.replace(section.group(0), moved)


def spoil(text):
    """A copy with the low fail log macro moved 400 um east, over its partition's north pins."""
    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + 400000} {match.group(3)}"
    return re.sub(r"(- u_fail_log\.u_log_low\.u_macro \S+ \+ \w+ \( )(-?\d+) (-?\d+)", move, text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top, from the floorplan on")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--config", required=True, help="the flow's configuration (config.tcl)")
    parser.add_argument("--spoil", metavar="DEF", help="write a spoiled copy here and check that instead")
    parser.add_argument("--spoil-queue", metavar="DEF",
                        help="write a copy with a record queue fenced over the wrong partition, and check that")
    args = parser.parse_args()

    settings = read_settings(args.config)
    text = Path(args.def_file).read_text()
    if args.spoil:
        spoiled = spoil(text)
        if spoiled == text:
            raise ValueError("no fail log macro to move in the DEF")
        text = spoiled
        Path(args.spoil).write_text(text)
        print(f"checking a spoiled copy, {args.spoil}")
    if args.spoil_queue:
        spoiled = spoil_queue(text)
        if spoiled == text:
            raise ValueError("no record queue fence to move in the DEF")
        text = spoiled
        Path(args.spoil_queue).write_text(text)
        print(f"checking a spoiled copy, {args.spoil_queue}")
    design = read_def(text)
    design["regions"] = read_regions(text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.MULTILINE | re.DOTALL)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1))) if special else set()
    report = Report()
    check(design, read_partition(args.lef), settings, report)
    print(f"{report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, AttributeError, OSError, IndexError) as error:
        # A check that cannot run must not read as an ordinary failure.
        print(f"check could not run: {error!r}")
        sys.exit(2)
