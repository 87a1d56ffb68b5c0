#!/usr/bin/env python3
"""Read back one level's hand-off views with the tools that integration uses."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "capture"]
PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
CHAN_SRAMS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": 2, "RM_IHPSG13_1P_256x32_c2_bm_bist": 1}
TOP_SRAMS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 2}
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
# The clocks of each mode, as the specification names them
CLOCKS = {
    ("cdr_chan", "func"): {"wclk", "lclk", "hclk"},
    ("cdr_chan", "shift"): {"scan_clk"},
    ("cdr_chan", "capture"): {"scan_clk"},
    ("cdr_top", "func"): {"wclk", "lclk", "hclk", "lclk_out", "hclk_out"},
    ("cdr_top", "shift"): {"scan_clk", "lclk_out", "hclk_out"},
    ("cdr_top", "capture"): {"scan_clk", "lclk_out", "hclk_out"},
}
# The test controls of each mode, which tell shift and capture apart
CASES = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1", "test_mode": "1"},
    "capture": {"scan_en": "0", "test_mode": "1"},
}
# A figure of the Liberty and the layout's own figure for the same port agree
# when they differ by at most 50 ps. Both rest on the same parasitics and
# derates, but the Liberty was timed by the layout tool and the layout here by
# OpenSTA, whose early data delays from an input port differ by up to about
# 40 ps; the rest is the Liberty's interpolation at the port's load.
TOLERANCE_NS = 0.050


class Report:
    def __init__(self, path):
        self.items = []
        self.file = open(path, "w")

    def say(self, text=""):
        print(text)
        self.file.write(text + "\n")

    def check(self, name, passed, detail=""):
        self.items.append((name, passed))
        self.say(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")

    def failed(self, name):
        return any(item == name and not passed for item, passed in self.items)


# VIEW FILES

class Views:
    def __init__(self, level, folder, partition_folder=None):
        self.level = level
        self.folder = Path(folder)
        base = self.folder / level
        self.gds = Path(f"{base}.gds")
        self.lef = Path(f"{base}.lef")
        self.netlist = Path(f"{base}.v")
        self.pg_netlist = Path(f"{base}.pg.v")
        self.lib = {corner: Path(f"{base}_{corner}.lib") for corner in CORNERS}
        self.spef = {corner: Path(f"{base}_{corner}.spef") for corner in CORNERS}
        self.sdc = {mode: Path(f"{base}_{mode}.sdc") for mode in MODES}
        self.partition = None
        if partition_folder:
            self.partition = Views("cdr_chan", partition_folder)

    def files(self):
        files = [self.gds, self.lef, self.netlist, self.pg_netlist]
        files += list(self.lib.values()) + list(self.spef.values()) + list(self.sdc.values())
        if self.partition:
            files += [self.partition.lef] + list(self.partition.lib.values())
        return files


def bits(names):
    """Scalar and bit names only: a bus name is dropped where its bits are listed."""
    buses = {name.split("[")[0] for name in names if "[" in name}
    return {name for name in names if "[" in name or name not in buses}


# TOOL SESSIONS
# Each session prints 'CHECK STEP name' before a step and 'CHECK ...' records.
# Every warning or error is kept with the step that printed it.

class Session:
    def __init__(self, name, log):
        self.name = name
        self.log = log
        self.status = None
        self.steps = []
        self.messages = {}
        self.records = []

    def parse(self):
        step = "start"
        for line in self.log.read_text(errors="replace").splitlines():
            if line.startswith("CHECK STEP "):
                step = line.split()[2]
                self.steps.append(step)
                continue
            if line.startswith("CHECK "):
                self.records.append((step, line.split()[1:]))
                continue
            if re.match(r"^\s*(\[?(WARNING|ERROR)|Warning|Error)\b", line):
                self.messages.setdefault(step, []).append(line.strip())

    def finished(self):
        return self.status == 0 and "done" in self.steps

    def trouble(self, step):
        """Why a step can't be judged clean: the session's end, or its messages."""
        if step not in self.steps:
            return f"session {self.name} never reached step {step} (exit {self.status}, {self.log})"
        if not self.finished():
            return f"session {self.name} stopped (exit {self.status}, {self.log})"
        messages = self.messages.get(step, [])
        if messages:
            return f"{len(messages)} messages, first: {messages[0]}"
        return ""

    def values(self, kind, step=None):
        return [words[1:] for where, words in self.records if words[0] == kind and (step is None or where == step)]


def run_session(command, script, environment, name, out):
    log = out / f"{name}.log"
    session = Session(name, log)
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command) + [str(script)], env={**os.environ, **environment},
                                stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    session.status = result.returncode
    session.parse()
    return session


# LEF

def read_lef(path):
    """Macro, size, pins (direction, use, layers, antenna data) and obstruction layers."""
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)),
            "antenna": bool(re.search(r"ANTENNA(GATE|DIFF)AREA", body)),
        }
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstruction_layers = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    return {
        "macro": macro.group(1) if macro else None,
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstruction_layers": obstruction_layers,
        "layers": set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M)),
    }


def check_lef(report, views, lef_session, ports):
    level = views.level
    trouble = lef_session.trouble("tech") or lef_session.trouble("lef")
    masters = lef_session.values("MASTER", "lef")
    if not trouble and not masters:
        trouble = f"no macro {level} after reading the LEF"
    report.check("lef read", not trouble, trouble or f"macro {level}, {masters[0][1]} x {masters[0][2]} um")

    lef = read_lef(views.lef)
    tool_pins = {words[0]: words[1:] for words in lef_session.values("PIN", "lef")}
    signals = {name for name, words in tool_pins.items() if words[0] not in ("POWER", "GROUND")}
    supplies = {words[0] for words in tool_pins.values() if words[0] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
    turned = sorted(name for name in signals & set(ports) if direction.get(tool_pins[name][1]) != ports[name][0])
    bare = sorted(name for name, words in tool_pins.items() if len(words) < 3)
    problems = []
    if missing:
        problems.append(f"netlist ports without a pin: {' '.join(missing[:5])}")
    if extra:
        problems.append(f"pins that the netlist lacks: {' '.join(extra[:5])}")
    if turned:
        problems.append(f"pins of another direction: {' '.join(turned[:5])}")
    if bare:
        problems.append(f"pins without a shape: {' '.join(bare[:5])}")
    if supplies != {"POWER", "GROUND"}:
        problems.append(f"supply pins of kinds {sorted(supplies)}")
    report.check("lef pins", not problems and bool(signals),
                 "; ".join(problems) or f"{len(signals)} signal pins match the netlist's ports, with VDD and VSS")

    # An unconnected port has no gate or diffusion behind it.
    lacking = sorted(name for name, pin in lef["pins"].items()
                     if pin["use"] == "SIGNAL" and not pin["antenna"] and ports.get(name, ("", 1))[1] > 0)
    unconnected = sorted(name for name, pin in lef["pins"].items()
                         if pin["use"] == "SIGNAL" and ports.get(name, ("", 1))[1] == 0)
    detail = f"{len(lacking)} connected signal pins without antenna gate or diffusion area"
    if lacking:
        detail += f": {' '.join(lacking[:5])}"
    if unconnected:
        detail += f"; unconnected ports, none needed: {' '.join(unconnected)}"
    report.check("lef antenna data", not lacking and bool(lef["pins"]), detail)

    used = sorted(set(CHIP_LAYERS) & lef["layers"])
    detail = f"layers used: {' '.join(sorted(lef['layers']))}"
    if level == "cdr_chan" and "TopMetal1" in lef["obstruction_layers"]:
        used.append("TopMetal1 obstruction over the partition's supply pins")
    report.check("lef chip layers free", not used and bool(lef["obstruction_layers"]),
                 f"found {', '.join(used)}" if used else detail)

    problems, detail = obstruction_clearance(views.lef)
    report.check("lef obstructions off the pins", not problems,
                 f"{len(problems)} faults: {'; '.join(problems[:3])}" if problems else detail)
    return lef


def obstruction_clearance(path):
    """Pin shapes that an obstruction on their layer overlaps."""
    pins = {}
    obstructions = {}
    pin = None
    in_obstruction = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if re.match(r"^  PIN\s", line):
            pin = words[1]
        elif pin and re.match(r"^  END\s", line):
            pin = None
        elif re.match(r"^\s*OBS\s*$", line):
            in_obstruction = True
        elif in_obstruction and re.match(r"^\s*END\s*$", line):
            in_obstruction = False
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]) and (pin or in_obstruction):
            numbers = [round(float(word) * 1000) for word in words if re.match(r"^-?[\d.]+$", word)]
            if words[1] == "MASK":
                numbers = numbers[1:]
            shape = db.Polygon([db.Point(x, y) for x, y in zip(numbers[0::2], numbers[1::2])])
            if words[0] == "RECT":
                shape = db.Polygon(db.Box(*numbers[:4]))
            if in_obstruction:
                obstructions.setdefault(layer, []).append(shape)
            else:
                pins.setdefault(layer, []).append((pin, shape))
    problems = []
    checked = 0
    for layer, shapes in sorted(pins.items()):
        blocked = db.Region(obstructions.get(layer, []))
        for name, shape in shapes:
            checked += 1
            if (blocked & db.Region(shape)).area() > 0:
                problems.append(f"{name} on {layer}")
    if not checked:
        problems.append("no pin shape read")
    detail = f"{checked} pin shapes, none overlapped by an obstruction on their layer"
    return problems, detail


# GDS

def chip_layer_numbers():
    numbers = set()
    for line in (PLATFORM / "sg13g2.map").read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] in CHIP_LAYERS:
            numbers.add(int(words[2]))
    return numbers


def check_gds(report, views, lef):
    layout = db.Layout()
    layout.read(str(views.gds))
    level = views.level
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(level)
    detail = f"top cells {tops}"
    passed = tops == [level]
    if passed and lef and lef["size"]:
        box = top.bbox()
        size = (box.width() * layout.dbu, box.height() * layout.dbu)
        same = all(abs(a - b) < 0.001 for a, b in zip(size, lef["size"]))
        detail = f"{level}, {size[0]:.2f} x {size[1]:.2f} um" + ("" if same else f" against the LEF's {lef['size']}")
        passed = same and box.left == 0 and box.bottom == 0
    report.check("gds top cell", passed, detail)
    if top is None:
        return

    # Instances in the whole tree, by cell name; an array counts each element.
    counts = {}

    def count(cell, times):
        tally = {}
        for inst in cell.each_inst():
            elements = inst.na * inst.nb if inst.is_regular_array() else 1
            tally[inst.cell_index] = tally.get(inst.cell_index, 0) + elements
        for child, number in tally.items():
            name = layout.cell(child).name
            counts[name] = counts.get(name, 0) + number * times
            count(layout.cell(child), number * times)

    count(top, 1)

    if level == "cdr_top":
        chan = layout.cell("cdr_chan")
        names = sorted(str(inst.property(1)) for inst in top.each_inst()
                       if chan is not None and inst.cell_index == chan.cell_index())
        passed = chan is not None and names == PARTITIONS and not chan.is_empty()
        report.check("gds partitions", passed, f"cell cdr_chan placed as {' '.join(names) or 'nothing'}")

    expected = dict(TOP_SRAMS) if level == "cdr_top" else {}
    expected.update({name: number * (len(PARTITIONS) if level == "cdr_top" else 1)
                     for name, number in CHAN_SRAMS.items()})
    problems = []
    for name, number in expected.items():
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{name} missing")
        elif counts.get(name, 0) != number:
            problems.append(f"{name} placed {counts.get(name, 0)} times, not {number}")
        elif cell.bbox().empty() or all(cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes()):
            problems.append(f"{name} has no shapes")
    report.check("gds srams", not problems,
                 "; ".join(problems) or ", ".join(f"{name} x{number}" for name, number in expected.items()))

    # A placed cell with neither shapes nor instances is an abstract left in.
    # Only the cells that the level's own layout places are looked at: the
    # SRAMs' GDS holds empty cells of its own.
    holders = [top] + ([layout.cell("cdr_chan")] if level == "cdr_top" and layout.cell("cdr_chan") else [])
    placed = {layout.cell(index).name for holder in holders for index in holder.each_child_cell()}
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    report.check("gds no empty cells", not empty and bool(placed), f"empty: {' '.join(empty[:5])}" if empty
                 else f"{len(placed)} cells placed by the layout, none empty")

    numbers = chip_layer_numbers()
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers and not top.begin_shapes_rec(index).at_end():
            used.add(f"{info.layer}/{info.datatype}")
    report.check("gds chip layers free", not used and len(numbers) == 2,
                 f"shapes on {' '.join(sorted(used))}" if used
                 else f"no shape on {'/'.join(CHIP_LAYERS)} (layers {sorted(numbers)})")


# LIBERTY MODEL
# The Liberty cell is timed alone, as the chip's timer will time it: one
# instance in a wrapper whose ports carry the cell's pins, with the block's
# port clocks, derates and loads from the hand-off SDC.

def model_wrapper(views, target):
    text = views.netlist.read_text()
    body = re.search(r"^module %s\b(.*?)^\s*(wire|endmodule)\b" % re.escape(views.level), text, re.M | re.S)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", body.group(1), re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module {views.level}_model ({', '.join(names)});"]
    lines += [f" {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f" {views.level} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


def model_sdc(views, target):
    """Clocks defined on ports, their propagation, the derates and the loads of the hand-off SDC."""
    kept = []
    for line in sdc_commands(views.sdc["func"]):
        command = line.split()[0] if line.split() else ""
        if command == "create_clock" and "[get_ports" in line:
            kept.append(line)
        elif command in ("set_timing_derate", "set_load"):
            kept.append(line)
    clocks = [re.search(r"-name (\S+)", line).group(1) for line in kept if line.startswith("create_clock")]
    kept += [f"set_propagated_clock [get_clocks {{{clock}}}]" for clock in clocks]
    target.write_text("\n".join(kept) + "\n")


# CONSTRAINTS

def sdc_commands(path):
    """The commands of an SDC file, each on one line."""
    return path.read_text().replace("\\\n", " ").splitlines()


def sdc_contents(path):
    """Ports with input or output delays, case values or loads, and ports that carry a generated clock."""
    contents = {"inputs": set(), "outputs": set(), "cases": {}, "loads": {}, "forwarded": set()}
    for line in sdc_commands(path):
        port = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        command = line.split()[0] if line.split() else ""
        if command == "set_input_delay" and port:
            contents["inputs"].add(port.group(1))
        elif command == "set_output_delay" and port:
            contents["outputs"].add(port.group(1))
        elif command == "set_case_analysis" and port:
            contents["cases"][port.group(1)] = line.split()[1]
        elif command == "set_load" and port:
            contents["loads"][port.group(1)] = float(line.split()[2])
        elif command == "create_generated_clock" and port:
            contents["forwarded"].add(port.group(1))
    return contents


def comparison_sdc(source, target):
    """The hand-off SDC without port delays, drivers and exceptions, as the Liberty was written."""
    dropped = r"(set_input_delay|set_output_delay|set_driving_cell|set_input_transition|set_multicycle_path" \
              r"|set_false_path|set_max_delay|set_min_delay)\b"
    kept = [line for line in sdc_commands(source) if not re.match(dropped, line)]
    target.write_text("\n".join(kept) + "\n")


# SPOILED COPIES

def spoil(views, folder):
    """Copies with one fault in each kind of view; returns the item each must fail."""
    folder.mkdir(parents=True, exist_ok=True)
    level = views.level
    spoiled = {}

    def copy(path):
        target = folder / path.name
        shutil.copyfile(path, target)
        return target

    library = copy(views.lib["slow"])
    text = library.read_text()
    match = re.search(r'^\s+pin\("([A-Za-z_]\w*)"\)', text, re.M)
    library.write_text(text.replace(f'pin("{match.group(1)}")', f'pin("{match.group(1)}_spoiled")', 1))
    spoiled["liberty"] = (library, "liberty slow", f"pin {match.group(1)} renamed")

    netlist = copy(views.netlist)
    text = netlist.read_text()
    match = re.search(r"^ sg13g2_\w+ (\S+) \(.*?\);\n", text, re.M | re.S)
    netlist.write_text(text[:match.start()] + text[match.end():])
    spoiled["netlist"] = (netlist, "netlist", f"instance {match.group(1)} dropped")

    parasitics = copy(views.spef["slow"])
    text = parasitics.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    for match in re.finditer(r"^\*D_NET (\S+) \S+\n(.*?)^\*END\n", text, re.M | re.S):
        loads = re.findall(r"^\*[IP] \S+ I\b", match.group(2), re.M)
        if loads and "*CONN" in match.group(2):
            parasitics.write_text(text[:match.start()] + text[match.end():])
            spoiled["spef"] = (parasitics, "spef slow", f"net {names.get(match.group(1), match.group(1))} dropped")
            break

    # The Liberty comparison is judged at the top only.
    if level == "cdr_top":
        timing = folder / f"{level}_slow_timing.lib"
        shutil.copyfile(views.lib["slow"], timing)
        text = timing.read_text()
        check = re.search(r"timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\((.*?)\);", text, re.S)
        raised = re.sub(r"-?\d+\.\d+", lambda number: "%.5f" % (float(number.group(0)) + 0.1), check.group(1))
        timing.write_text(text[:check.start(1)] + raised + text[check.end(1):])
        pin = re.findall(r'(?<!_)pin\("([^"]+)"\)', text[:check.start()])[-1]
        spoiled["timing"] = (timing, "liberty slow vs layout", f"setup of pin {pin} raised by 100 ps")

    constraints = copy(views.sdc["func"])
    text = constraints.read_text()
    match = re.search(r"\[get_ports \{(\w+)\}\]", text)
    constraints.write_text(text.replace(match.group(0), f"[get_ports {{{match.group(1)}_spoiled}}]", 1))
    spoiled["sdc"] = (constraints, "sdc func (slow)", f"port {match.group(1)} misnamed once")

    capture = copy(views.sdc["capture"])
    text = capture.read_text()
    capture.write_text(text.replace("set_case_analysis 0 [get_ports {scan_en}]",
                                    "set_case_analysis 1 [get_ports {scan_en}]", 1))
    spoiled["capture"] = (capture, "sdc capture (fast)", "scan_en held high")

    abstract = copy(views.lef)
    text = abstract.read_text()
    match = re.search(r"^(\s*OBS\s*\n)", text, re.M)
    abstract.write_text(text[:match.end()] + "    LAYER TopMetal2 ;\n     RECT  10 10 20 20 ;\n" + text[match.end():])
    spoiled["lef"] = (abstract, "lef chip layers free", "TopMetal2 obstruction added")

    crowded = folder / f"{level}_obstruction.lef"
    text = views.lef.read_text()
    pin = re.search(r"^  PIN (\S+)\n(?:(?!^  END ).)*?^\s+LAYER (\S+) ;\n\s+RECT\s+([^;]*);", text, re.M | re.S)
    match = re.search(r"^(\s*OBS\s*\n)", text, re.M)
    crowded.write_text(text[:match.end()] + f"    LAYER {pin.group(2)} ;\n     RECT  {pin.group(3).strip()} ;\n"
                       + text[match.end():])
    spoiled["obstruction"] = (crowded, "lef obstructions off the pins",
                              f"obstruction over pin {pin.group(1)} on {pin.group(2)}")

    layout = db.Layout()
    layout.read(str(views.gds))
    name = next(iter(CHAN_SRAMS if level == "cdr_chan" else TOP_SRAMS))
    layout.delete_cell(layout.cell(name).cell_index())
    target = folder / views.gds.name
    layout.write(str(target))
    spoiled["gds"] = (target, "gds srams", f"cell {name} deleted")
    return spoiled


# CHECKS

def sta_environment(views, corner, constraints=None):
    environment = {
        "CHECK_CORNER": corner,
        "CHECK_LEVEL": views.level,
        "CHECK_LIB": str(views.lib[corner]),
        "CHECK_NETLIST": str(views.netlist),
        "CHECK_SPEF": str(views.spef[corner]),
    }
    if constraints:
        environment["CHECK_SDC"] = str(constraints)
    if views.partition:
        environment["CHECK_PARTITION_LIB"] = str(views.partition.lib[corner])
    return environment


def layout_environment(views, step):
    environment = {"CHECK_STEP": step, "CHECK_LEVEL": views.level, "CHECK_LEF": str(views.lef),
                   "CHECK_NETLIST": str(views.pg_netlist)}
    if views.partition:
        environment["CHECK_PARTITION_LEF"] = str(views.partition.lef)
    return environment


def ports_of(session):
    """Netlist ports: direction and the number of instance pins on their nets."""
    ports = {}
    for name, direction, pins in session.values("PORT", "netlist"):
        ports[name] = (direction, int(pins))
    keep = bits(ports)
    return {name: value for name, value in ports.items() if name in keep}


def check_liberty(report, session, corner, level, ports, partition):
    name = f"liberty {corner}"
    trouble = session.trouble("kit") or session.trouble("liberty") or session.trouble("netlist")
    if partition and not trouble:
        partition_trouble = session.trouble("partition_liberty")
        if partition_trouble:
            trouble = f"partition's Liberty: {partition_trouble}"
    if trouble:
        report.check(name, False, trouble)
        return
    pins = {pin: direction for pin, direction in session.values("LIBPIN", "netlist")}
    pins = {pin: pins[pin] for pin in bits(pins)}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin][0])
    problems = []
    if missing:
        problems.append(f"ports without a Liberty pin: {' '.join(missing[:5])}")
    if extra:
        problems.append(f"Liberty pins that the netlist lacks: {' '.join(extra[:5])}")
    if turned:
        problems.append(f"pins of another direction: {' '.join(turned[:5])}")
    report.check(name, not problems and bool(pins),
                 "; ".join(problems) or f"cell {level} read clean, {len(pins)} pins match the netlist's ports")


def check_netlists(report, session, pg_session):
    """Both netlists link clean, hold the same instances, and hold every object that the SPEF names."""
    trouble = session.trouble("netlist")
    counts = [int(words[0]) for words in session.values("INSTANCES", "netlist")]
    pg_counts = [int(words[0]) for words in pg_session.values("INSTANCES", "netlist")]
    unmatched = [line for line in session.messages.get("spef", []) if "not found" in line]
    if not trouble and not counts:
        trouble = "no instance count"
    if not trouble and pg_counts and pg_counts[0] != counts[0]:
        trouble = f"{counts[0]} instances, against {pg_counts[0]} in the netlist with supplies"
    if not trouble and unmatched:
        trouble = f"{len(unmatched)} objects of the SPEF not in the netlist, first: {unmatched[0]}"
    report.check("netlist", not trouble, trouble or f"linked clean, {counts[0]} instances, every SPEF object found")

    pg_trouble = pg_session.trouble("kit") or pg_session.trouble("netlist")
    if not pg_trouble and "partition" in pg_session.steps:
        pg_trouble = pg_session.trouble("partition")
    unconnected = [int(words[0]) for words in pg_session.values("UNCONNECTED_SUPPLY", "netlist")]
    if not pg_trouble and (not pg_counts or not unconnected):
        pg_trouble = "no instance or supply count"
    if not pg_trouble and unconnected[0]:
        pg_trouble = f"{unconnected[0]} supply pins left unconnected"
    report.check("netlist with supplies", not pg_trouble,
                 pg_trouble or f"linked clean on LEF views, {pg_counts[0]} instances, every supply pin connected")


def check_spef(report, session, corner):
    name = f"spef {corner}"
    trouble = session.trouble("spef")
    if trouble:
        report.check(name, False, trouble)
        return
    counts = session.values("UNANNOTATED_COUNT", "spef")
    if not counts:
        report.check(name, False, "no annotation report")
        return
    loaded = [words[0] for words in session.values("UNANNOTATED", "spef") if words[1] != "0"]
    partial = [words[0] for words in session.values("PARTIAL", "spef")]
    unloaded = len(session.values("UNANNOTATED", "spef")) - len(loaded)
    problems = []
    if loaded:
        problems.append(f"{len(loaded)} loaded drivers without parasitics: {' '.join(loaded[:3])}")
    if partial:
        problems.append(f"{len(partial)} partly annotated: {' '.join(partial[:3])}")
    if int(counts[0][0]) != len(session.values("UNANNOTATED", "spef")):
        problems.append("annotation report not fully read")
    report.check(name, not problems,
                 "; ".join(problems) or f"read clean, every loaded net annotated ({unloaded} drivers without a load)")


def check_sdc(report, session, views, mode, corner, ports):
    name = f"sdc {mode} ({corner})"
    trouble = session.trouble("sdc")
    if trouble:
        report.check(name, False, trouble)
        return
    clocks = {words[0] for words in session.values("CLOCK", "sdc")}
    sources = {words[0] for words in session.values("CLOCK_SOURCE", "sdc")}
    contents = sdc_contents(views.sdc[mode])
    inputs, outputs = contents["inputs"], contents["outputs"]
    free = sources | set(contents["cases"])
    data_inputs = {port for port, (direction, _) in ports.items() if direction == "input" and port not in free}
    data_outputs = {port for port, (direction, _) in ports.items() if direction == "output" and port not in free}
    problems = []
    if clocks != CLOCKS[(views.level, mode)]:
        problems.append(f"clocks {sorted(clocks)}, the specification's are {sorted(CLOCKS[(views.level, mode)])}")
    if contents["cases"] != CASES[mode]:
        problems.append(f"case analysis {contents['cases']}, the mode's is {CASES[mode]}")
    if data_inputs - inputs:
        problems.append(f"inputs without a budget: {' '.join(sorted(data_inputs - inputs)[:5])}")
    if data_outputs - outputs:
        problems.append(f"outputs without a budget: {' '.join(sorted(data_outputs - outputs)[:5])}")
    slack = session.values("WORST_SETUP", "sdc")
    hold = session.values("WORST_HOLD", "sdc")
    detail = (f"read clean, clocks {' '.join(sorted(clocks))}, {len(inputs)} inputs and {len(outputs)} outputs"
              f" budgeted; worst setup {float(slack[0][0]):+.3f} ns, hold {float(hold[0][0]):+.3f} ns")
    report.check(name, not problems, "; ".join(problems) or detail)


def figures(session, step):
    """The worst figure of each kind and port, with where it was found."""
    found = {}
    for kind, port, clock, value, point in session.values("FIGURE", step):
        key = (kind, port)
        value = float(value)
        worse = min if kind in ("output_min", "clock_min") else max
        if key not in found or worse(value, found[key][0]) == value:
            found[key] = (value, f"{clock} {point}")
    return found


def check_comparison(report, layout_session, model_session, port_slacks, out, judged=True):
    name = "liberty slow vs layout"
    trouble = layout_session.trouble("layout") or model_session.trouble("model")
    if trouble:
        report.check(name, False, trouble)
        return
    layout = figures(layout_session, "layout")
    model = figures(model_session, "model")
    lines = []
    misses = []
    worst = (0.0, None)
    for key in sorted(set(model) | set(layout), key=lambda item: (item[1], item[0])):
        kind, port = key
        if key not in layout or key not in model:
            misses.append(f"{kind} {port} only in the {'Liberty' if key in model else 'layout'}")
            lines.append(f"{kind:10s} {port:18s} {'Liberty only' if key in model else 'layout only'}")
            continue
        difference = model[key][0] - layout[key][0]
        if abs(difference) > TOLERANCE_NS:
            misses.append(f"{kind} {port} Liberty {model[key][0]:.3f} layout {layout[key][0]:.3f} ns")
        if abs(difference) >= abs(worst[0]):
            worst = (difference, key)
        lines.append(f"{kind:10s} {port:18s} {model[key][0]:9.4f} {layout[key][0]:9.4f} {difference * 1000:+8.1f}"
                     f"  {layout[key][1]}")
    with open(out / "liberty_vs_layout.txt", "w") as stream:
        stream.write(f"{'figure':10s} {'port':18s} {'Liberty':>9s} {'layout':>9s} {'ps':>8s}  layout's clock and pin\n")
        stream.write("\n".join(lines) + "\n")
    report.say(f"      Liberty slow against the routed layout, ports of least slack (ns;"
               f" all figures in {out / 'liberty_vs_layout.txt'}):")
    report.say(f"      {'figure':10s} {'port':18s} {'slack':>7s} {'Liberty':>9s} {'layout':>9s} {'ps':>7s}")
    ranked = sorted(port_slacks.items(), key=lambda item: item[1])
    inputs = [item for item in ranked if ("setup", item[0]) in model][:6]
    outputs = [item for item in ranked if ("output_max", item[0]) in model][:4]
    for port, slack in inputs + outputs:
        for kind in ("setup", "hold", "output_max", "output_min"):
            key = (kind, port)
            if key in model and key in layout:
                report.say(f"      {kind:10s} {port:18s} {slack:7.3f} {model[key][0]:9.4f} {layout[key][0]:9.4f}"
                           f" {(model[key][0] - layout[key][0]) * 1000:+7.1f}")
    compared = len(lines) - sum(1 for miss in misses if " only in the " in miss)
    detail = (f"{compared} figures of {len({port for _, port in set(layout) | set(model)})} ports"
              f" within {TOLERANCE_NS * 1000:.0f} ps")
    if worst[1]:
        detail += f", largest difference {worst[0] * 1000:+.1f} ps ({worst[1][0]} {worst[1][1]})"
    if misses:
        detail = f"{len(misses)} of {len(lines)} figures outside {TOLERANCE_NS * 1000:.0f} ps, first: " \
                 f"{'; '.join(misses[:3])}"
    if judged:
        report.check(name, not misses and bool(lines), detail)
    else:
        report.say(f"NOTE  {name:28s} {detail}")


def run_checks(views, out, arguments, kind=None):
    """Every check of one level, or for a spoiled kind of view only the sessions and checks it needs."""
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "report.txt")
    missing = [str(path) for path in views.files() if not path.exists()]
    if missing:
        report.check("views present", False, f"missing: {' '.join(missing)}")
        return report
    needs = {None: {"sta", "compare", "lef", "pg", "gds"}, "liberty": {"sta"}, "netlist": {"sta", "pg"},
             "spef": {"sta"}, "sdc": {"sta"}, "lef": {"sta", "lef"}, "obstruction": {"sta", "lef"}, "gds": {"gds"},
             "timing": {"sta", "compare"}, "capture": {"sta"}}[kind]
    # The capture SDC is read at the fast corner only.
    corners = CORNERS if kind is None else ["fast" if kind == "capture" else "slow"]
    # Each SDC is read once, and each corner's Liberty and SPEF once.
    modes = {"slow": "func", "typ": "shift", "fast": "capture"}
    script = Path(__file__).with_suffix(".tcl")
    layout_script = Path(__file__).with_name("check_handoff_layout.tcl")
    compare_sdc = out / "compare_func.sdc"
    comparison_sdc(views.sdc["func"], compare_sdc)
    jobs = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        if "sta" in needs:
            for corner in corners:
                environment = sta_environment(views, corner, views.sdc[modes[corner]])
                jobs[corner] = pool.submit(run_session, arguments.sta, script, environment, f"sta_{corner}", out)
        if "compare" in needs:
            forwarded = " ".join(sorted(sdc_contents(views.sdc["func"])["forwarded"]))
            environment = sta_environment(views, "slow")
            environment.update({"CHECK_COMPARE_SDC": str(compare_sdc), "CHECK_CLOCK_OUTPUTS": forwarded})
            jobs["compare"] = pool.submit(run_session, arguments.sta, script, environment, "sta_layout", out)
            model_wrapper(views, out / "model.v")
            model_sdc(views, out / "model.sdc")
            environment = {"CHECK_CORNER": "slow", "CHECK_LEVEL": views.level, "CHECK_LIB": str(views.lib["slow"]),
                           "CHECK_MODEL_NETLIST": str(out / "model.v"), "CHECK_MODEL_SDC": str(out / "model.sdc"),
                           "CHECK_CLOCK_OUTPUTS": forwarded}
            jobs["model"] = pool.submit(run_session, arguments.sta, script, environment, "sta_model", out)
        if "lef" in needs:
            jobs["lef"] = pool.submit(run_session, arguments.openroad, layout_script,
                                      layout_environment(views, "lef"), "openroad_lef", out)
        if "pg" in needs:
            jobs["pg"] = pool.submit(run_session, arguments.openroad, layout_script,
                                     layout_environment(views, "netlist"), "openroad_netlist", out)
        sessions = {key: job.result() for key, job in jobs.items()}

    ports = {}
    if "slow" in sessions:
        ports = ports_of(sessions["slow"])
        if not ports:
            report.check("netlist ports", False, sessions["slow"].trouble("netlist") or "no port read")
            return report
    lef = read_lef(views.lef)
    if "lef" in sessions:
        check_lef(report, views, sessions["lef"], ports)
    if "gds" in needs:
        check_gds(report, views, lef)
    for corner in corners:
        if kind in (None, "liberty"):
            check_liberty(report, sessions[corner], corner, views.level, ports, views.partition)
    if kind in (None, "netlist"):
        check_netlists(report, sessions["slow"], sessions["pg"])
    for corner in corners:
        if kind in (None, "spef"):
            check_spef(report, sessions[corner], corner)
    for corner in corners:
        if kind in (None, "sdc", "capture"):
            check_sdc(report, sessions[corner], views, modes[corner], corner, ports)
    if "compare" in sessions:
        port_slacks = {}
        for port, slack in sessions["slow"].values("PORT_SLACK", "sdc"):
            port_slacks[port] = min(float(slack), port_slacks.get(port, 1e9))
        # The partition's views are the top's, timed on the partition's own
        # nominal extraction, while its SPEF here is sign-off's corner
        # extraction, so its figures are shown but not judged.
        check_comparison(report, sessions["compare"], sessions["model"], port_slacks, out,
                         judged=views.level == "cdr_top")
    return report


def with_file(views, kind, path):
    """A copy of the views with one file swapped for a spoiled copy."""
    copy = Views(views.level, views.folder)
    copy.partition = views.partition
    if kind in ("liberty", "timing"):
        copy.lib = dict(views.lib, slow=path)
    elif kind == "spef":
        copy.spef = dict(views.spef, slow=path)
    elif kind == "sdc":
        copy.sdc = dict(views.sdc, func=path)
    elif kind == "capture":
        copy.sdc = dict(views.sdc, capture=path)
    elif kind == "obstruction":
        copy.lef = path
    else:
        setattr(copy, kind, path)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["cdr_chan", "cdr_top"])
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--partition-views", help="the partition's hand-off folder, for the top")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and the report")
    parser.add_argument("--sta", default="sta -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -threads 1 -exit")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--spoil", action="store_true",
                        help="check spoiled copies, one kind of view at a time; pass if each fails")
    arguments = parser.parse_args()
    if arguments.level == "cdr_top" and not arguments.partition_views:
        parser.error("the top is checked with the partition's hand-off views (--partition-views)")
    views = Views(arguments.level, arguments.views, arguments.partition_views)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if not arguments.spoil:
        report = run_checks(views, out, arguments)
        failed = sum(1 for _, passed in report.items if not passed)
        report.say(f"{len(report.items) - failed} passed, {failed} failed")
        sys.exit(1 if failed else 0)

    spoiled = spoil(views, out / "spoiled")
    summary = Report(out / "summary.txt")
    for kind, (path, item, fault) in spoiled.items():
        print(f"=== {kind}: {fault} ({path})")
        report = run_checks(with_file(views, kind, path), out / kind, arguments, kind)
        summary.check(f"spoiled {kind} caught", report.failed(item), f"{item}: {fault}")
    expected = 9 if views.level == "cdr_top" else 8
    if len(spoiled) != expected:
        summary.check("every kind spoiled", False, f"only {' '.join(spoiled)}")
    failed = sum(1 for _, passed in summary.items if not passed)
    summary.say(f"{len(summary.items) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check could not run: {error!r}")
        sys.exit(2)
