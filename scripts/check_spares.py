#!/usr/bin/env python3
"""Hold the placed spare cells to the plan: groups, fences, ties and reach."""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

from check_floorplan import LEFS, TOLERANCE, Report, overlaps, read_def, read_settings
from check_top_floorplan import read_regions

PARTITION = "cdr_chan"
TIE_HIGH = "sg13g2_tiehi"
TIE_LOW = "sg13g2_tielo"
FLOP = "sg13g2_sdfrbpq_1"
REPEATER = "sg13g2_buf_4"
TIE_FANOUT = 8
HIGH_PINS = {"RESET_B"}     # flop resets, tied high as in a function flop
SPOILED_TOP_GROUP = "feed1"

# Group names, and the settings dict and fence of each family of groups
LEVELS = {
    "chan": {
        "pattern": r"core\d\d",
        "families": {"core": ("spare_group", None)},
        "fixed": [],
        "counts": {"core": "spare_group_count"},
    },
    "top": {
        "pattern": r"ahb[01]|feed[0-3]|queue[0-3]|strip\d\d",
        "families": {"ahb": ("spare_register_group", "ahb"),
                     **{f"feed{index}": ("spare_fence_group", f"channel{index}") for index in range(4)},
                     **{f"queue{index}": ("spare_fence_group", f"queue{index}") for index in range(4)},
                     "strip": ("spare_strip_group", None)},
        "fixed": ["ahb0", "ahb1"] + [f"feed{index}" for index in range(4)] + [f"queue{index}" for index in range(4)],
        "counts": {"strip": "spare_strip_group_count"},
    },
}


# VIEWS AND SETTINGS

def read_lefs(paths):
    """Class, size, and signal input and output pins of every macro."""
    cells = {}
    for path in paths:
        cell, pin = None, None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells[words[1]] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                pin = None
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin and words[:2] == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND") and pin["direction"] in ("INPUT", "OUTPUT"):
                    cell["inputs" if pin["direction"] == "INPUT" else "outputs"].append(pin["name"])
                pin = None
    return cells


def read_dict(text, name):
    """A Tcl dict of kind -> {master count}, as a list of (kind, master, count)."""
    match = re.search(r"^\s*set\s+" + name + r"\s+\{", text, re.MULTILINE)
    if not match:
        return None
    depth, end = 1, match.end()
    while depth:
        if end == len(text):
            raise ValueError(f"{name} has no closing brace")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    words = re.findall(r"\{([^{}]*)\}|(\S+)", text[match.end():end - 1])
    words = [braced or bare for braced, bare in words]
    if len(words) % 2:
        raise ValueError(f"{name} has an odd number of words")
    entries = []
    for kind, spec in zip(words[0::2], words[1::2]):
        master, count = spec.split()
        entries.append((kind, master, int(count)))
    return entries


def expected_counts(entries, cells):
    """Masters of one group: the dict's cells, one tiehi and a tielo for every eight low inputs."""
    counts = Counter()
    low_inputs = 0
    for _, master, count in entries:
        counts[master] += count
        low_inputs += count * len([pin for pin in cells[master]["inputs"] if pin not in HIGH_PINS])
    counts[TIE_HIGH] += 1
    counts[TIE_LOW] += math.ceil(low_inputs / TIE_FANOUT)
    return counts


# DEF

def read_nets(text):
    """Instance and pin connections of every net."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    nets = {}
    for statement in re.split(r";\s*\n", section.group(1) if section else ""):
        head = statement.split(" + ", 1)[0].strip()
        if not head.startswith("-"):
            continue
        name = head.split()[1].replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), pin)
                      for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return nets


def read_groups(text):
    """Members of each DEF group, with the region it belongs to."""
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.MULTILINE | re.DOTALL)
    groups = {}
    for statement in re.split(r";\s*\n", section.group(1) if section else ""):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        end = words.index("+") if "+" in words else len(words)
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        groups[words[1]] = (region, {member.replace("\\", "") for member in words[2:end]})
    return groups


def cell_box(entry, cells):
    width, height = cells[entry["master"]]["size"]
    if entry["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def core_box(design, cells):
    row_height = cells["sg13g2_inv_1"]["size"][1]
    boxes = [(x / units, y / units, (x + count_x * step_x) / units, y / units + row_height)
             for x, y, count_x, count_y, step_x, step_y, units in design["rows"]]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def covered(box, boxes):
    """Whether the box lies inside the union of boxes that do not overlap one another."""
    area = sum(max(0.0, min(box[2], other[2]) - max(box[0], other[0]))
               * max(0.0, min(box[3], other[3]) - max(box[1], other[1])) for other in boxes)
    return area >= (box[2] - box[0]) * (box[3] - box[1]) - 1e-6


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def group_centres(members):
    """Centre of the bounding box of each group's cells."""
    return {group: centre((min(box[0] for box in group_boxes), min(box[1] for box in group_boxes),
                           max(box[2] for box in group_boxes), max(box[3] for box in group_boxes)))
            for group, group_boxes in members.items() if group_boxes}


def family(group):
    return re.sub(r"\d+$", "", group) if group.startswith(("core", "strip", "ahb")) else group


def short(master):
    return master.replace("sg13g2_", "")


# SPOIL

def remove_group(text, group):
    """A copy without the group's cells, its tie nets and every connection to them."""
    prefix = re.escape(f"spare_{group}_")
    text = re.sub(rf"\( {prefix}\S+ \S+ \)", "", text)
    for section in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
        body, removed = re.subn(rf"^\s*- {prefix}\S*.*?;\s*\n", "", match.group(2), flags=re.MULTILINE | re.DOTALL)
        text = text.replace(match.group(0), f"{section} {int(match.group(1)) - removed} ;{body}END {section}")
    return re.sub(rf"(?<=\s){prefix}\S+", "", text)


# CHECKS

def check_composition(spares, level, dicts, settings, report):
    plan = LEVELS[level]
    groups = sorted({spare["group"] for spare in spares.values()})
    for name, (dict_name, region) in plan["families"].items():
        members = [group for group in groups if family(group) == name]
        wanted = [group for group in plan["fixed"] if family(group) == name]
        problems = []
        if name in plan["counts"]:
            count = settings.get(plan["counts"][name])
            if isinstance(count, float):
                wanted = [f"{name}{index:02d}" for index in range(int(count))]
            else:
                problems.append(f"no {plan['counts'][name]} in the settings")
        problems += [f"{group} missing" for group in wanted if group not in members]
        problems += [f"{group} not planned" for group in members if group not in wanted]
        if not members:
            problems.append("no groups")
        if dicts.get(dict_name) is None:
            problems.append(f"no {dict_name} in the settings")
        totals = Counter()
        for group in members:
            found = Counter(spare["master"] for spare in spares.values() if spare["group"] == group)
            totals += found
            for master in sorted(set(found) | set(dicts.get(dict_name, {}))):
                if dict_name in dicts and found[master] != dicts[dict_name][master]:
                    problems.append(f"{group} {short(master)} {found[master]} of {dicts[dict_name][master]}")
        where = f"{region} fence" if region else ("core" if level == "chan" else "strip")
        report.check(f"composition {name}", not problems,
                     f"{where}, {len(members)} groups, {sum(totals.values())} cells"
                     + "".join(f"{', ' if index else ': '}{short(master)} {count}"
                               for index, (master, count) in enumerate(sorted(totals.items())))
                     + (f"; {'; '.join(problems[:6])}" if problems else ""))


def check_partition_regions(design, spares, boxes, masters, cells, settings, report):
    unplaced = [name for name in spares if name not in boxes]
    core = core_box(design, cells)
    outside = [name for name in spares if name in boxes and not covered(boxes[name], [core])]
    report.check("spares in the core", spares and not outside and not unplaced,
                 f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})"
                 + (f", {len(outside)} outside: {outside[:4]}" if outside else "")
                 + (f", {len(unplaced)} unplaced: {unplaced[:4]}" if unplaced else ""))

    halo = settings.get("macro_halo")
    macros = [name for name in boxes if cells[masters[name]]["class"] == "BLOCK"]
    keep_outs = [(boxes[name][0] - halo, boxes[name][1] - halo, boxes[name][2] + halo, boxes[name][3] + halo)
                 for name in macros] if isinstance(halo, float) else []
    inside = [name for name in spares if name in boxes and any(overlaps(boxes[name], keep) for keep in keep_outs)]
    report.check("spares off macro halos", macros and keep_outs and not inside,
                 f"{len(macros)} macros" + (f" with a {halo:.1f} um halo" if keep_outs else ", no macro_halo in the settings")
                 + (f", {len(inside)} spares inside: {inside[:4]}" if inside else ", no spare inside"))


def check_top_regions(spares, boxes, masters, regions, def_groups, report):
    for name, (_, region) in LEVELS["top"]["families"].items():
        if not region:
            continue
        members = [spare_name for spare_name, spare in spares.items() if family(spare["group"]) == name]
        fence = regions.get(region, [])
        outside = [spare for spare in members if spare not in boxes or not covered(boxes[spare], fence)]
        in_group = set().union(*(names for owner, names in def_groups.values() if owner == region))
        ungrouped = [spare for spare in members if def_groups and spare not in in_group]
        report.check(f"region {region}", members and fence and not outside and not ungrouped,
                     f"{len(members)} spares of {name}, {len(fence)} boxes"
                     + (f", {len(outside)} outside or unplaced: {outside[:3]}" if outside else "")
                     + (f", {len(ungrouped)} not in the DEF group of {region}: {ungrouped[:3]}" if ungrouped else "")
                     + ("" if def_groups else ", no GROUPS in the DEF"))

    fences = [box for region, region_boxes in regions.items() if region != "south_band" for box in region_boxes]
    north = max((box[3] for name, box in boxes.items() if masters[name] == PARTITION), default=None)
    strip = [name for name, spare in spares.items() if family(spare["group"]) == "strip"]
    unplaced = [name for name in strip if name not in boxes]
    fenced = [name for name in strip if name in boxes and any(overlaps(boxes[name], box) for box in fences)]
    south = [name for name in strip if name in boxes and north is not None and boxes[name][1] < north - TOLERANCE]
    grouped = [name for name in strip if any(name in members for _, members in def_groups.values())]
    report.check("region strip", strip and north is not None and not (unplaced or fenced or south or grouped),
                 f"{len(strip)} strip spares against {len(fences)} fence boxes"
                 + (f", partitions' north edge {north:.2f} um" if north is not None else ", no partitions")
                 + (f", {len(unplaced)} unplaced: {unplaced[:3]}" if unplaced else "")
                 + (f", {len(fenced)} in a fence: {fenced[:3]}" if fenced else "")
                 + (f", {len(south)} south of the partitions' north edge: {south[:3]}" if south else "")
                 + (f", {len(grouped)} in a DEF group: {grouped[:3]}" if grouped else ""))


def check_ties(spares, nets, cells, used, report):
    ties = {name: spare for name, spare in spares.items() if spare["master"] in (TIE_HIGH, TIE_LOW)}
    logic = {name: spare for name, spare in spares.items() if name not in ties and name not in used}
    pin_nets = {connection: net for net, connections in nets.items() for connection in connections}
    drivers = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in ties and pin in cells[ties[instance]["master"]]["outputs"]:
                drivers.setdefault(net, []).append(ties[instance])

    untied = []
    for name, spare in logic.items():
        for pin in cells[spare["master"]]["inputs"]:
            net = pin_nets.get((name, pin))
            tie = TIE_HIGH if pin in HIGH_PINS else TIE_LOW
            own = [driver for driver in drivers.get(net, []) if driver["group"] == spare["group"]]
            if net is None:
                untied.append(f"{name}/{pin} unconnected")
            elif len(own) != 1 or own[0]["master"] != tie or len(drivers[net]) != 1:
                untied.append(f"{name}/{pin} on {net}, not a {short(tie)} net of {spare['group']}")
    foreign = [f"{net} loads {instance}/{pin}" for net, driving in drivers.items() for instance, pin in nets[net]
               if instance not in ties and (instance not in logic or logic[instance]["group"] != driving[0]["group"])]
    report.check("tie inputs", logic and not untied and not foreign,
                 f"{sum(len(cells[spare['master']]['inputs']) for spare in logic.values())} spare inputs "
                 f"on {len(drivers)} tie nets" + (f", {len(untied)} wrong: {untied[:4]}" if untied else "")
                 + (f", {len(foreign)} foreign loads: {foreign[:4]}" if foreign else ""))

    loads = {net: len(nets[net]) - len(driving) for net, driving in drivers.items()}
    heavy = [f"{net} {count}" for net, count in sorted(loads.items()) if count > TIE_FANOUT]
    report.check("tie fanout", drivers and not heavy,
                 f"{len(loads)} tie nets, at most {max(loads.values(), default=0)} loads (limit {TIE_FANOUT})"
                 + (f", over: {heavy[:4]}" if heavy else ""))

    driven = [f"{name}/{pin} on {pin_nets[(name, pin)]}" for name, spare in logic.items()
              for pin in cells[spare["master"]]["outputs"] if (name, pin) in pin_nets]
    report.check("open outputs", logic and not driven,
                 f"{sum(len(cells[spare['master']]['outputs']) for spare in logic.values())} spare outputs"
                 + (f", {len(driven)} connected: {driven[:4]}" if driven else ", all open"))

    # A spare that a metal-only change uses drives a net and takes no tie.
    if used:
        wrong = [f"{name} not a spare" for name in sorted(used) if name not in spares or name in ties]
        for name in sorted(used):
            if name not in spares or name in ties:
                continue
            master = cells[spares[name]["master"]]
            wrong += [f"{name}/{pin} open" for pin in master["outputs"] if (name, pin) not in pin_nets]
            wrong += [f"{name}/{pin} unconnected" for pin in master["inputs"] if (name, pin) not in pin_nets]
            wrong += [f"{name}/{pin} still on {pin_nets[(name, pin)]}" for pin in master["inputs"]
                      if pin_nets.get((name, pin)) in drivers]
        report.check("used spares", not wrong,
                     f"{len(used)} used: {', '.join(sorted(used))}" + (f"; {'; '.join(wrong[:6])}" if wrong else ""))


def check_reach(spares, boxes, masters, cells, south_band, reach, report):
    function = [(name, centre(box)) for name, box in boxes.items()
                if cells[masters[name]]["class"] == "CORE" and name not in spares
                and not any(covered(box, [band]) for band in south_band)]
    members = {}
    for name, spare in spares.items():
        if name in boxes:
            members.setdefault(spare["group"], []).append(boxes[name])
    locations = group_centres(members)
    kinds = {"flop": lambda master: master == FLOP,
             "gate": lambda master: master not in (FLOP, TIE_HIGH, TIE_LOW)
             and not master.startswith(("sg13g2_buf_", "sg13g2_dlygate")),
             "repeater": lambda master: master == REPEATER}
    for kind, holds in kinds.items():
        holders = [locations[group] + (group,) for group in locations
                   if any(spare["group"] == group and holds(spare["master"]) for spare in spares.values())]
        worst = (-1.0, None, None, None)
        for name, (x, y) in function:
            nearest = min(((abs(x - gx) + abs(y - gy), group) for gx, gy, group in holders), default=(math.inf, None))
            if nearest[0] > worst[0]:
                worst = (nearest[0], name, (x, y), nearest[1])
        distance, name, point, group = worst
        report.check(f"reach {kind}", reach is not None and holders and function and distance <= reach,
                     (f"{len(holders)} groups hold one; worst {distance:.1f} um from {name} "
                      f"at ({point[0]:.1f}, {point[1]:.1f}) to {group}" if holders and function
                      else f"{len(holders)} groups hold one")
                     + f" over {len(function)} function cells"
                     + (", south band excepted" if south_band else "")
                     + (f"; reach {reach:.0f} um" if reach is not None else "; no spare_reach in the settings"))


def check(design, text, cells, level, dicts, settings, used, report):
    boxes = {entry["name"]: cell_box(entry, cells) for entry in design["components"] if entry["status"]}
    masters = {entry["name"]: entry["master"] for entry in design["components"]}
    spares, unparsed = {}, []
    for entry in design["components"]:
        match = re.fullmatch(rf"spare_({LEVELS[level]['pattern']})_([a-z0-9]+)_(\d+)", entry["name"])
        if match:
            spares[entry["name"]] = dict(entry, group=match.group(1))
        elif entry["name"].startswith("spare_"):
            unparsed.append(entry["name"])
    report.check("spare names", spares and not unparsed,
                 f"{len(spares)} spare cells in {len({spare['group'] for spare in spares.values()})} groups"
                 + (f", names not of the form spare_GROUP_KIND_N: {len(unparsed)}, {unparsed[:4]}" if unparsed else ""))

    check_composition(spares, level, dicts, settings, report)
    regions = read_regions(text)
    if level == "chan":
        check_partition_regions(design, spares, boxes, masters, cells, settings, report)
    else:
        check_top_regions(spares, boxes, masters, regions, read_groups(text), report)
    check_ties(spares, read_nets(text), cells, used, report)
    check_reach(spares, boxes, masters, cells, regions.get("south_band", []) if level == "top" else [],
                settings.get("spare_reach"), report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's configuration (config.tcl)")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--spoil", metavar="DEF", help="write a copy without one group here and check that instead")
    parser.add_argument("--used", metavar="FILE", help="spares that a metal-only change uses, one name a line")
    args = parser.parse_args()
    report = Report()

    # INPUTS
    lefs = [path for pattern in LEFS for path in sorted(Path("/").glob(os.path.expandvars(pattern).lstrip("/")))]
    missing = [path for path in [args.def_file, args.config] + args.lef if not Path(path).is_file()]
    if not any(path.name == "sg13g2_stdcell.lef" for path in lefs):
        missing.append(os.path.expandvars(LEFS[0]))
    if missing:
        report.check("inputs", False, f"not found: {', '.join(missing)}")
        print(f"{report.failed} failed")
        sys.exit(1)
    cells = read_lefs(lefs + [Path(path) for path in args.lef])
    text = Path(args.def_file).read_text()
    design = read_def(text)
    unknown = sorted({entry["master"] for entry in design["components"] if entry["master"] not in cells})
    report.check("inputs", not unknown, f"{args.def_file}, {len(cells)} LEF macros"
                 + (f"; no LEF for {unknown[:4]}" if unknown else ""))
    if unknown:
        print(f"{report.failed} failed")
        sys.exit(1)

    # SETTINGS
    config = Path(args.config).read_text()
    settings = read_settings(args.config)
    dicts, problems = {}, []
    for dict_name in sorted({dict_name for dict_name, _ in LEVELS[args.level]["families"].values()}):
        entries = read_dict(config, dict_name)
        unknown = [master for _, master, _ in entries or [] if master not in cells]
        if entries is None or unknown:
            problems.append(f"{dict_name} not found" if entries is None else f"{dict_name} names {unknown} without a LEF")
            continue
        dicts[dict_name] = expected_counts(entries, cells)
    wanted = ["spare_reach"] + (["macro_halo"] if args.level == "chan" else [])
    problems += [f"{name} not set" for name in wanted if not isinstance(settings.get(name), float)]
    found = [f"{name} {sum(counts.values())} cells a group" for name, counts in dicts.items()]
    found += [f"spare_reach {settings['spare_reach']:.0f} um"] if "spare_reach" in settings else []
    report.check("settings", not problems, "; ".join(found + problems))

    # SPOIL
    if args.spoil:
        group = SPOILED_TOP_GROUP
        if args.level == "chan":
            core = centre(core_box(design, cells))
            members = {}
            for entry in design["components"]:
                match = re.match(r"spare_(core\d\d)_", entry["name"])
                if match and entry["status"]:
                    members.setdefault(match.group(1), []).append(cell_box(entry, cells))
            centres = group_centres(members)
            if not centres:
                raise ValueError("no placed spare group to remove in the DEF")
            group = min(centres, key=lambda name: abs(centres[name][0] - core[0]) + abs(centres[name][1] - core[1]))
        spoiled = remove_group(text, group)
        if spoiled == text:
            raise ValueError(f"no spare group {group} to remove in the DEF")
        text = spoiled
        Path(args.spoil).write_text(text)
        print(f"checking a spoiled copy without group {group}, {args.spoil}")
        design = read_def(text)

    used = set(Path(args.used).read_text().split()) if args.used else set()
    if args.used and not used:
        raise ValueError(f"{args.used} names no spare")
    check(design, text, cells, args.level, dicts, settings, used, report)
    print(f"{report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, AttributeError, OSError, IndexError) as error:
        # A check that cannot run must not read as an ordinary failure.
        print(f"check could not run: {error!r}")
        sys.exit(2)
