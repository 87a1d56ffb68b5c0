#!/usr/bin/env python3
"""Count the top's cells unit by unit, each unit synthesized alone and within the flat netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_counts import INSTANCE, KEYWORDS, SRAM_LEF, STDCELL_LEF, kind, lef_sizes

TOOLS_MAKE = Path("tools/tools.mk")
SYNTH_SCRIPT = Path("tools/top_synth.tcl")
PARTITION = "cdr_chan"
KINDS = ["register", "logic", "buffer", "tie"]

# CLOCKS
# Periods and setup uncertainty of the top's functional constraints.
CLOCKS = {
    "wclk": (5.714275, 0.17),
    "lclk": (11.42855, 0.34),
    "hclk": (22.8571, 0.69),
}
HIGH_TIME = 2.8571375

# UNITS
# Module, its instances in cdr_top, and the ports of each clock. The first
# clock also times the unit's other ports.
UNITS = {
    "top_ahb": (["u_ahb"], {"hclk": ["clk"]}),
    "top_feed_slice": ([f"u_feed{n}" for n in range(4)], {"lclk": ["clk"]}),
    "top_fail_queue": ([f"u_queue{n}" for n in range(4)], {"lclk": ["clk"]}),
    "top_fail_log": (["u_fail_log"], {"lclk": ["clk"]}),
    "top_clock_hub": (["u_hub"], {"wclk": ["wclk"]}),
    "top_clock_leaf": ([f"u_leaf{n}" for n in range(4)] + ["u_leaf_log", "u_leaf_ahb"], {"wclk": ["wclk"]}),
    "top_resets": (["u_resets"], {"wclk": ["chan_wclk[*]", "ahb_wclk"], "lclk": ["chan_lclk[*]", "log_lclk"],
                                  "hclk": ["chan_hclk[*]", "ahb_hclk"]}),
}

# ROWS
ROWS = {
    "AHB slave and registers": ["top_ahb"],
    "Feed slices and flags": ["top_feed_slice"],
    "Record queues and fail log": ["top_fail_queue", "top_fail_log"],
    "Clocks and resets": ["top_clock_hub", "top_clock_leaf", "top_resets"],
}
TOP_OWN = "cdr_top itself"
BETWEEN = "between rows"


# UNITS ALONE

def make_variable(name):
    """A variable of the tool settings, which name the synthesis command and its failure messages."""
    for line in TOOLS_MAKE.read_text().splitlines():
        match = re.match(rf"{name}\s*:?=\s*(.+)$", line)
        if match:
            return match.group(1).strip()
    sys.exit(f"{TOOLS_MAKE} sets no {name}")


def write_constraints(path, clocks):
    lines = []
    for clock, ports in clocks.items():
        period, uncertainty = CLOCKS[clock]
        lines.append(f"create_clock -name {clock} -period {period} -waveform {{0 {HIGH_TIME}}} "
                     f"[get_ports {{{' '.join(ports)}}}]")
        lines.append(f"set_clock_uncertainty -setup {uncertainty} [get_clocks {clock}]")
    reference = next(iter(clocks))
    lines += [
        "set_clock_uncertainty -hold 0.05 [all_clocks]",
        "set_timing_derate -early -cell_delay -net_delay 0.95",
        "set_timing_derate -late -cell_delay -net_delay 1.05",
        "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]",
        "set_load 0.020 [all_outputs]",
        f"set_input_delay -clock {reference} 0.0 [all_inputs -no_clocks]",
        f"set_output_delay -clock {reference} 0.0 [all_outputs]",
    ]
    path.write_text("\n".join(lines) + "\n")


def synthesize(module, clocks, out_dir, views, threads):
    """Run the top's synthesis script on one module and return its netlist."""
    unit_dir = out_dir / module
    unit_dir.mkdir(parents=True, exist_ok=True)
    constraints = unit_dir / f"{module}.sdc"
    write_constraints(constraints, clocks)
    log = unit_dir / "synth.log"
    netlist = unit_dir / "synth.v"
    netlist.unlink(missing_ok=True)

    command = make_variable("SYNTH").split() + [str(SYNTH_SCRIPT), module, str(unit_dir), str(constraints)]
    command += sorted(str(path) for path in Path("rtl").glob("*.sv"))
    environment = dict(os.environ, TOP_VIEWS=str(views), TOP_THREADS=str(threads))
    with log.open("w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                timeout=1800).returncode
    if status != 0 or not netlist.is_file():
        sys.exit(f"{module}: synthesis failed (exit status {status}), see {log}")

    # The script keeps the leaves' wclk gates by their names in cdr_top, which
    # a unit alone does not have, so only that line of the script may miss.
    failures = re.compile(make_variable("SYNTH_LOG_FAILURES").strip("'\""))
    for line in log.read_text().splitlines():
        if failures.search(line) and "u_leaf*.u_gate_w" not in line:
            sys.exit(f"{module}: {log} holds a failure message: {line}")
    return netlist


def tally(cells, sizes):
    """Count and area by kind of a list of library cells, without partitions and macros."""
    missing = sorted({cell for cell in cells if cell not in sizes and cell != PARTITION})
    if missing:
        sys.exit(f"no LEF size for {', '.join(missing)}")
    counts, areas = Counter(), Counter()
    for cell in cells:
        if cell == PARTITION or kind(cell) == "macro":
            continue
        counts[kind(cell)] += 1
        areas[kind(cell)] += sizes[cell]
    return counts, areas


# FLAT NETLIST

def pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        if not path.is_file():
            sys.exit(f"no LEF file {path}")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_netlist(path):
    """Instances of a flat netlist with the nets on each of their pins."""
    text = path.read_text()
    body = text[text.index(");") + 2:]
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", body, re.MULTILINE | re.DOTALL):
        cell, name, connections = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            nets = nets.strip()
            pins[pin] = [net.strip() for net in nets[1:-1].split(",")] if nets.startswith("{") else [nets]
        instances.append((cell, name.lstrip("\\"), pins))
    expected = sum(1 for cell, _ in INSTANCE.findall(text) if cell not in KEYWORDS)
    if len(instances) != expected or not instances:
        sys.exit(f"{path}: read {len(instances)} instances of {expected}")
    return instances


def split_flat(instances, directions, row_of_instance):
    """Give each cell of the flat netlist to a row of the unit table.

    Registers, clock gates and macros keep the instance name of their unit. Other
    cells go to the one row whose registers drive them, or else to the one row whose
    registers they drive. Ports and partitions count as neither.
    """
    anonymous = re.compile(r"_\d+_$")
    owner = {}
    for index, (cell, name, _) in enumerate(instances):
        if cell == PARTITION or anonymous.match(name):
            continue
        instance = name.split(".")[0]
        if instance not in row_of_instance:
            sys.exit(f"no unit for the cell {name}")
        owner[index] = row_of_instance[instance]

    driver, readers = {}, defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                sys.exit(f"no direction for pin {pin} of {cell}")
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = index
                else:
                    readers[net].append(index)

    def neighbours(index, outputs):
        cell, _, pins = instances[index]
        for pin, nets in pins.items():
            if (directions[cell][pin] == "OUTPUT") == outputs:
                yield from nets

    logic = [index for index, (cell, _, _) in enumerate(instances) if cell != PARTITION and index not in owner]
    logic_set = set(logic)
    order = topological(logic, lambda index: [driver[net] for net in neighbours(index, False)
                                              if driver.get(net) in logic_set])

    sources, sinks = {}, {}
    for index in order:
        rows = set()
        for net in neighbours(index, False):
            source = driver.get(net)
            if source in owner:
                rows.add(owner[source])
            elif source in sources:
                rows |= sources[source]
        sources[index] = rows
    for index in reversed(order):
        rows = set()
        for net in neighbours(index, True):
            for reader in readers[net]:
                if reader in owner:
                    rows.add(owner[reader])
                elif reader in sinks:
                    rows |= sinks[reader]
        sinks[index] = rows

    cells = defaultdict(list)
    for index, row in owner.items():
        cells[row].append(instances[index][0])
    for index in logic:
        if len(sources[index]) == 1:
            row = next(iter(sources[index]))
        elif len(sinks[index]) == 1:
            row = next(iter(sinks[index]))
        elif not sources[index] and not sinks[index]:
            row = TOP_OWN
        else:
            row = BETWEEN
        cells[row].append(instances[index][0])
    return cells


def topological(nodes, predecessors):
    """Order the logic cells so that every cell follows its drivers. A loop fails."""
    waiting = {node: len(predecessors(node)) for node in nodes}
    followers = defaultdict(list)
    for node in nodes:
        for before in predecessors(node):
            followers[before].append(node)
    ready = [node for node, count in waiting.items() if count == 0]
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for after in followers[node]:
            waiting[after] -= 1
            if waiting[after] == 0:
                ready.append(after)
    if len(order) != len(nodes):
        sys.exit("the flat netlist has a loop of logic cells")
    return order


# REPORT

def line(name, counts, areas, alone=None):
    text = f"{name:28s} " + " ".join(f"{counts[kind_name]:8d}" for kind_name in KINDS)
    text += f" {sum(counts.values()):8d} {sum(areas.values()):11.1f}"
    if alone is not None:
        cells, area = alone
        text += f" {cells:8d} {area:11.1f} {sum(counts.values()) - cells:+10d}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, default=Path("build/cdr_top/synth.v"), help="the top's netlist")
    parser.add_argument("--views", type=Path, default=Path("build/cdr_top/views"), help="the partition's views")
    parser.add_argument("--out", type=Path, required=True, help="folder for the units' runs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spoil", action="store_true",
                        help="drop one register from the flat netlist, which must fail the register check")
    args = parser.parse_args()

    sizes = lef_sizes([STDCELL_LEF, SRAM_LEF])
    lefs = [Path(os.path.expandvars(STDCELL_LEF)), args.views / f"{PARTITION}.lef"]
    lefs += sorted(Path("/").glob(os.path.expandvars(SRAM_LEF).lstrip("/")))
    directions = pin_directions(lefs)

    print("Each unit synthesized alone, one copy")
    print(f"{'unit':28s} " + " ".join(f"{name:>8s}" for name in KINDS) + f" {'cells':>8s} {'area um2':>11s}")
    alone = {}
    for module, (instances, clocks) in UNITS.items():
        netlist = synthesize(module, clocks, args.out, args.views, args.threads)
        counts, areas = tally([cell for cell, _ in INSTANCE.findall(netlist.read_text()) if cell not in KEYWORDS],
                              sizes)
        if not counts["register"]:
            sys.exit(f"{module}: a netlist without registers")
        alone[module] = (counts, areas)
        print(line(f"{module} x{len(instances)}", counts, areas))

    row_of_instance = {instance: row for row, modules in ROWS.items()
                       for module in modules for instance in UNITS[module][0]}
    instances = read_netlist(args.flat)
    if args.spoil:
        instances.remove(next(instance for instance in instances if kind(instance[0]) == "register"))
    flat = split_flat(instances, directions, row_of_instance)

    print()
    print("Rows of the unit table: the flat netlist split, and the units alone with all their copies")
    print(f"{'row':28s} " + " ".join(f"{name:>8s}" for name in KINDS)
          + f" {'cells':>8s} {'area um2':>11s} {'alone':>8s} {'area um2':>11s} {'flat-alone':>10s}")
    mismatches = []
    totals, total_areas, total_alone, total_alone_area = Counter(), Counter(), 0, 0.0
    for row in list(ROWS) + [TOP_OWN, BETWEEN]:
        counts, areas = tally(flat.get(row, []), sizes)
        row_alone = None
        if row in ROWS:
            copies = {module: len(UNITS[module][0]) for module in ROWS[row]}
            cells_alone = sum(copies[module] * sum(alone[module][0].values()) for module in ROWS[row])
            area_alone = sum(copies[module] * sum(alone[module][1].values()) for module in ROWS[row])
            registers_alone = sum(copies[module] * alone[module][0]["register"] for module in ROWS[row])
            if registers_alone != counts["register"]:
                mismatches.append(f"{row}: {registers_alone} registers alone, {counts['register']} in the flat netlist")
            row_alone = (cells_alone, area_alone)
            total_alone += cells_alone
            total_alone_area += area_alone
        totals.update(counts)
        total_areas.update(areas)
        print(line(row, counts, areas, row_alone))
    print(line("top", totals, total_areas, (total_alone, total_alone_area)))

    if mismatches:
        sys.exit("registers differ between the units alone and the flat netlist:\n" + "\n".join(mismatches))


if __name__ == "__main__":
    main()
