#!/usr/bin/env python3

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
    "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CLOCK_GATE_MODEL = Path("tb/cells/sg13g2_slgcp_1.v")
FLOP = re.compile(r"^sg13g2_dfrbpq?_\d$")
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+\s|[\w$]+)\s*\(", re.M)


def plain(name):
    """Instance name without Verilog or database escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["kind"] == "flop":
                chains.setdefault(int(row["chain"]), []).append((int(row["position"]), plain(row["instance"])))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def ports(netlist, module):
    text = Path(netlist).read_text()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % module, text, re.S | re.M).group(1)
    found = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            found.append((direction, width or "", name.strip()))
    return found


# MODELS
def cell_models(build, skip):
    """Cells from the kit's Liberty, without the modules in skip."""
    full = build / "liberty_cells.v"
    if not full.exists():
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {full}"],
                       check=True, env={**os.environ, "TMPDIR": "/tmp"})
    text = full.read_text()
    kept = []
    for module in re.findall(r"^module .*?^endmodule\n", text, re.S | re.M):
        name = re.match(r"module\s+(\w+)", module).group(1)
        if name not in skip:
            kept.append(module)
    path = build / "cells.v"
    path.write_text("".join(kept))
    return path


def sram_stubs(build, masters):
    """SRAMs held quiet: every output low."""
    lines = []
    for master in sorted(masters):
        text = (SRAM_MODELS / f"{master}.v").read_text()
        declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", text, re.M)
        names = ", ".join(name for _, _, name in declarations)
        lines.append(f"module {master} ({names});")
        for direction, width, name in declarations:
            lines.append(f"  {direction} {width} {name};")
            if direction == "output":
                lines.append(f"  assign {name} = '0;")
        lines.append("endmodule\n")
    path = build / "sram_stubs.v"
    path.write_text("\n".join(lines))
    return path


def black_box_stubs(build, names, sources):
    """Other modules held quiet, with their ports taken from a netlist or a
    Liberty view of the block: every output low, every input ignored."""
    declared = []
    for source in map(Path, sources):
        if source.suffix == ".lib":
            converted = build / f"{source.stem}_ports.v"
            subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {source}; write_verilog -noattr -blackboxes {converted}"],
                           check=True, env={**os.environ, "TMPDIR": "/tmp"})
            source = converted
        declared.append(source)
    lines = []
    for name in sorted(names):
        source = next((path for path in declared if re.search(r"^module\s+%s\b" % name, path.read_text(), re.M)), None)
        if source is None:
            sys.exit(f"no port list for the black box {name}; give its netlist or Liberty view with --black-box-ports")
        declarations = ports(source, name)
        lines.append(f"module {name} ({', '.join(port for _, _, port in declarations)});")
        for direction, width, port in declarations:
            lines.append(f"  {direction} {width} {port};")
            if direction == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule\n")
    path = build / "black_box_stubs.v"
    path.write_text("\n".join(lines))
    return path


def reference_netlist(source, based=False):
    """The synthesized netlist with its module renamed and each flop given an
    index into the deposit package. A based netlist takes a port scan_base
    that its flops add to their index, so that each instance of it has its own
    range of the package while Verilator builds the module once."""
    names = []
    base = "scan_base" if based else "0"

    def number(match):
        indent, master, name = match.groups()
        if not FLOP.match(master):
            return match.group(0)
        names.append(plain(name))
        return f"{indent}{master} #(.INDEX({len(names) - 1})) {name}(.BASE({base}), "

    text = INSTANCE.sub(number, Path(source).read_text())
    text = re.sub(r"^module\s+(\w+)", r"module \1_reference", text, flags=re.M)
    if based:
        if len(re.findall(r"^module\s", text, re.M)) != 1:
            sys.exit(f"{source} must hold exactly one module")
        header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
        text = (text[:header.start(1)] + "scan_base, " + header.group(1) + ");\n  input int scan_base;"
                + text[header.end():])
    return text, {name: index for index, name in enumerate(names)}


PARTITION_INSTANCE = r"^(\s*)%s\s+(\\\S+\s|[\w$]+)\s*\("


def instances_of(text, module):
    return [plain(name) for _, name in re.findall(PARTITION_INSTANCE % module, text, re.M)]


def rename_instances(text, module, replacements):
    """Give each instance of module named in replacements a new master and
    any connections to put first."""
    def replace(match):
        indent, name = match.groups()
        if plain(name) not in replacements:
            return match.group(0)
        master, connections = replacements[plain(name)]
        return f"{indent}{master} {name}({connections}"

    return re.sub(PARTITION_INSTANCE % module, replace, text, flags=re.M)


REFERENCE_FLOP = """
module {master} #(parameter int INDEX = 0) ({ports}, BASE);
  input CLK, D, RESET_B;
  input int BASE;
  output Q;{extra_declaration}
  reg state = 1'b0;
  always @(posedge CLK or posedge scan_state::deposit)
    if (scan_state::deposit) begin
      state <= scan_state::loaded[BASE + INDEX];
      scan_state::reference[BASE + INDEX] = scan_state::loaded[BASE + INDEX];
    end else begin
      state <= D;
      scan_state::reference[BASE + INDEX] = D;
    end
  assign Q = state;{extra_assign}
endmodule
"""


def reference_flops(masters):
    text = ""
    for master in sorted(masters):
        has_complement = "dfrbp_" in master
        text += REFERENCE_FLOP.format(
            master=master,
            ports="CLK, D, RESET_B, Q" + (", Q_N" if has_complement else ""),
            extra_declaration="\n  output Q_N;" if has_complement else "",
            extra_assign="\n  assign Q_N = ~state;" if has_complement else "")
    return text


# TESTBENCH
def testbench(top, port_list, chains, indices, clocks, seed):
    generator = random.Random(seed)
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    chain_ids = sorted(chains)
    longest = max(lengths)
    flop_total = len(indices)
    lines = [f"package scan_state;", f"  bit [{flop_total - 1}:0] loaded;", f"  bit [{flop_total - 1}:0] reference;",
             "  bit deposit;", "endpackage", "", "module scan_tb;", "  logic scan_clock = 1'b0;",
             "  logic reference_clock = 1'b0;", "  logic scan_en = 1'b1;", "  int failures = 0;", "  int changed;",
             "  int gated = 0;"]
    connections = []
    reference_connections = []
    for direction, width, name in port_list:
        if name in clocks:
            connections.append(f".{name}(scan_clock)")
            reference_connections.append(f".{name}(reference_clock)")
        elif name == "scan_en":
            connections.append(".scan_en(scan_en)")
            reference_connections.append(".scan_en(1'b0)")
        elif name == "test_mode":
            connections.append(".test_mode(1'b1)")
            reference_connections.append(".test_mode(1'b1)")
        elif name == "scan_in":
            lines.append(f"  logic {width} scan_in = '0;")
            connections.append(".scan_in(scan_in)")
            reference_connections.append(".scan_in(scan_in)")
        elif direction == "input":
            bits = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
            value = generator.getrandbits(bits)
            lines.append(f"  logic {width} {name} = {bits}'h{value:x};")
            connections.append(f".{name}({name})")
            reference_connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire {width} {name};")
            lines.append(f"  wire {width} reference_{name};")
            connections.append(f".{name}({name})")
            reference_connections.append(f".{name}(reference_{name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append(f"  {top}_reference reference ({', '.join(reference_connections)});")
    lines.append("")

    # Streams: flush bits, then the pattern in chain order.
    flush = {chain: [generator.getrandbits(1) for _ in range(2 * longest)] for chain in chain_ids}
    pattern = {chain: [generator.getrandbits(1) for _ in chains[chain]] for chain in chain_ids}
    # The last flop of each chain is loaded with 1, so that the scan_out gate
    # shows itself when scan_en falls.
    for chain in chain_ids:
        pattern[chain][-1] = 1
    lines.append(f"  bit flush [{len(chain_ids)}][{2 * longest}];")
    lines.append(f"  bit pattern [{len(chain_ids)}][{longest}];")
    lines.append(f"  int length [{len(chain_ids)}];")
    lines.append(f"  int index [{len(chain_ids)}][{longest}];")
    lines.append(f"  int port [{len(chain_ids)}];")
    lines.append(f"  int chain_failures [{len(chain_ids)}];")
    lines.append("  initial begin")
    for slot, chain in enumerate(chain_ids):
        lines.append(f"    length[{slot}] = {len(chains[chain])};")
        lines.append(f"    port[{slot}] = {chain};")
        for position, bit in enumerate(flush[chain]):
            lines.append(f"    flush[{slot}][{position}] = 1'b{bit};")
        for position, (bit, name) in enumerate(zip(pattern[chain], chains[chain])):
            lines.append(f"    pattern[{slot}][{position}] = 1'b{bit};")
            lines.append(f"    index[{slot}][{position}] = {indices[name]};")
            lines.append(f"    scan_state::loaded[{indices[name]}] = 1'b{bit};")
    lines.append("  end")
    lines.append(f"""
  localparam int CHAINS = {len(chain_ids)};
  localparam int LONGEST = {longest};

  task automatic pulse();
    #10 scan_clock = 1'b1;
    #10 scan_clock = 1'b0;
  endtask

  initial begin
    #1;
    // FLUSH
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
      for (int slot = 0; slot < CHAINS; slot++) begin
        scan_in[port[slot]] = flush[slot][cycle];
        if (cycle >= length[slot] && scan_out[port[slot]] !== flush[slot][cycle - length[slot]]) begin
          if (failures < 10) $display("FAIL flush chain %0d cycle %0d: %b, expected %b", port[slot], cycle,
                                      scan_out[port[slot]], flush[slot][cycle - length[slot]]);
          failures++;
          chain_failures[slot]++;
        end
      end
      pulse();
    end

    // LOAD
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int slot = 0; slot < CHAINS; slot++) begin
        int position;
        position = LONGEST - 1 - cycle;
        scan_in[port[slot]] = position < length[slot] ? pattern[slot][position] : 1'b0;
      end
      pulse();
    end

    // CAPTURE
    // The scan_out gates pass the last flop of each chain while scan_en is
    // high and hold the port low once it falls.
    for (int slot = 0; slot < CHAINS; slot++)
      if (scan_out[port[slot]] !== pattern[slot][length[slot] - 1]) begin
        if (failures < 10) $display("FAIL load chain %0d last flop: %b, expected %b", port[slot],
                                    scan_out[port[slot]], pattern[slot][length[slot] - 1]);
        failures++;
        chain_failures[slot]++;
      end
    scan_state::deposit = 1'b1;
    #1 scan_state::deposit = 1'b0;
    scan_en = 1'b0;
    #1;
    for (int slot = 0; slot < CHAINS; slot++) begin
      if (scan_out[port[slot]] === 1'b0) gated++;
      else begin
        if (failures < 10) $display("FAIL chain %0d: scan_out is %b with scan_en low", port[slot],
                                    scan_out[port[slot]]);
        failures++;
        chain_failures[slot]++;
      end
    end
    #9 scan_clock = 1'b1;
    reference_clock = 1'b1;
    #10 scan_clock = 1'b0;
    reference_clock = 1'b0;
    scan_en = 1'b1;
    #1;

    // UNLOAD
    // The chains are read through the scan_out gates, which open one step
    // after scan_en rises.
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int slot = 0; slot < CHAINS; slot++) begin
        int position;
        position = length[slot] - 1 - cycle;
        if (position >= 0 && scan_out[port[slot]] !== scan_state::reference[index[slot][position]]) begin
          if (failures < 10) $display("FAIL capture chain %0d position %0d: %b, expected %b", port[slot], position,
                                      scan_out[port[slot]], scan_state::reference[index[slot][position]]);
          failures++;
          chain_failures[slot]++;
        end
      end
      pulse();
    end

    changed = 0;
    for (int slot = 0; slot < CHAINS; slot++)
      for (int position = 0; position < length[slot]; position++)
        if (scan_state::reference[index[slot][position]] != pattern[slot][position]) changed++;
    $display("SCAN chains %0d, longest %0d, flops changed by the capture %0d, mismatches %0d", CHAINS, LONGEST,
             changed, failures);
    for (int slot = 0; slot < CHAINS; slot++)
      if (chain_failures[slot] > 0) $display("SCAN chain %0d: %0d mismatches", port[slot], chain_failures[slot]);
    $display("SCAN scan_out held low by scan_en on %0d of %0d chains, each over a last flop at 1", gated, CHAINS);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end
endmodule
""")
    return "\n".join(lines)


# SPOILED COPY
def spoil(netlist, members, out, module=None):
    """Swap the scan data inputs of two flops in the middle of a chain. With
    module, the copy's module is renamed to it."""
    first, second = members[len(members) // 2], members[len(members) // 2 + 2]
    text = Path(netlist).read_text()
    found = {}
    for match in re.finditer(r"(\\\S+\s|[\w$]+)\s*\((.*?)\);", text, re.S):
        name = plain(match.group(1))
        if name in (first, second):
            found[name] = match
    if len(found) != 2:
        sys.exit(f"spoil: {first} or {second} not found in {netlist}")
    scan_data = {name: re.search(r"\.SCD\(([^)]*)\)", match.group(2)) for name, match in found.items()}
    edits = []
    for name, other in ((first, second), (second, first)):
        match = found[name]
        start = match.start(2) + scan_data[name].start(1)
        edits.append((start, start + len(scan_data[name].group(1)), scan_data[other].group(1)))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if module:
        text = re.sub(r"^module\s+\w+", f"module {module}", text, count=1, flags=re.M)
    Path(out).write_text(text)
    return first, second


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--chains", required=True, help="chain order written by the stitch")
    parser.add_argument("--reference", required=True, help="synthesized netlist before scan")
    parser.add_argument("--clocks", default="wclk lclk hclk")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spoil", action="store_true", help="swap two scan connections in a copy, which must fail")
    parser.add_argument("--black-box", default="", help="modules simulated as their ports alone, outputs low")
    parser.add_argument("--black-box-ports", action="append", default=[],
                        help="netlist or Liberty view that declares the ports of a black box")
    parser.add_argument("--partition", default="", help="module of a hardened partition simulated in place")
    parser.add_argument("--partition-netlist", help="stitched netlist of the partition")
    parser.add_argument("--partition-chains", help="chain order written by the partition's stitch")
    parser.add_argument("--partition-reference", help="synthesized netlist of the partition before scan")
    parser.add_argument("--partition-instances", default="",
                        help="instances in chain order: chain k of the n-th is chain n * (its chain count) + k")
    parser.add_argument("--spoil-instance", default="", help="with --spoil, spoil the first chain of this instance")
    parser.add_argument("--chains-only", default="", help="chain indices to shift, all in the chain file if empty")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    own_chains = set(chains)
    netlist = Path(args.netlist)
    netlist_text = netlist.read_text()
    reference_text, indices = reference_netlist(args.reference)
    dut_files = [netlist]
    reference_files = [args.reference]

    # PARTITIONS IN PLACE
    # Every instance of the partition runs the partition's stitched netlist.
    # The reference holds the partition's synthesized netlist as one module,
    # and each instance indexes its flops from a base of its own.
    instances = [name for name in args.partition_instances.split(",") if name]
    partition_chains = {}
    if args.partition:
        if not (args.partition_netlist and args.partition_chains and args.partition_reference and instances):
            sys.exit("--partition needs --partition-netlist, --partition-chains, --partition-reference "
                     "and --partition-instances")
        for label, text in (("netlist", netlist_text), ("reference", reference_text)):
            found = instances_of(text, args.partition)
            if sorted(found) != sorted(instances):
                sys.exit(f"the {label} has the {args.partition} instances {found}, not {instances}")
        partition_chains = read_chains(args.partition_chains)
        chain_count = len(partition_chains)
        if sorted(partition_chains) != list(range(chain_count)):
            sys.exit(f"the chains of {args.partition_chains} are not numbered from 0")
        partition_text, partition_indices = reference_netlist(args.partition_reference, based=True)
        partition_path = build / "partition_reference.v"
        partition_path.write_text(partition_text)
        bases = {}
        for slot, instance in enumerate(instances):
            bases[instance] = len(indices)
            for name, index in partition_indices.items():
                indices[f"{instance}/{name}"] = bases[instance] + index
            for chain, members in partition_chains.items():
                number = slot * chain_count + chain
                if number in chains:
                    sys.exit(f"chain {number} is in {args.chains} and also passes {instance}")
                chains[number] = [f"{instance}/{name}" for name in members]
        reference_text = rename_instances(reference_text, args.partition,
                                          {name: (f"{args.partition}_reference", f".scan_base({base}), ")
                                           for name, base in bases.items()})
        dut_files.append(Path(args.partition_netlist))
        reference_files.append(args.partition_reference)
        print(f"{args.partition} in place as {', '.join(instances)}: {chain_count} chains and "
              f"{len(partition_indices)} flops each")

    # CHAINS
    if args.chains_only:
        wanted = [int(index) for index in args.chains_only.split(",")]
        missing = [index for index in wanted if index not in chains]
        if missing:
            sys.exit(f"chains {missing} are not in {args.chains}")
        chains = {index: chains[index] for index in wanted}
    else:
        width = next((int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
                      for direction, width, name in ports(netlist, args.top) if name == "scan_in"), 0)
        if sorted(chains) != list(range(width)):
            sys.exit(f"chains {sorted(chains)} do not cover scan_in[{width - 1}:0]")
    for chain, members in chains.items():
        unknown = [name for name in members if name not in indices]
        if unknown:
            sys.exit(f"chain {chain}: {len(unknown)} flops not in the reference, first {unknown[0]}")

    # SPOILED COPY
    if args.spoil and args.spoil_instance:
        if args.spoil_instance not in instances:
            sys.exit(f"--spoil-instance {args.spoil_instance} is not one of {instances}")
        spoiled_module = f"{args.partition}_spoiled"
        spoiled_partition = build / "spoiled_partition.v"
        first, second = spoil(args.partition_netlist, partition_chains[0], spoiled_partition, spoiled_module)
        netlist = build / "spoiled.v"
        netlist.write_text(rename_instances(netlist_text, args.partition, {args.spoil_instance: (spoiled_module, "")}))
        dut_files = [netlist, Path(args.partition_netlist), spoiled_partition]
        spoiled_chain = instances.index(args.spoil_instance) * len(partition_chains)
        if spoiled_chain not in chains:
            sys.exit(f"chain {spoiled_chain}, which the spoiled copy breaks, is not shifted")
        print(f"spoiled copy {spoiled_partition} as {args.spoil_instance}: SCD of {first} and {second} swapped "
              f"(chain {spoiled_chain})")
    elif args.spoil:
        own = [chain for chain in sorted(chains) if chain in own_chains]
        if not own:
            sys.exit("--spoil needs a chain of this level, or --spoil-instance")
        spoiled_chain = own[0]
        netlist = build / "spoiled.v"
        first, second = spoil(args.netlist, chains[spoiled_chain], netlist)
        dut_files[0] = netlist
        print(f"spoiled copy {netlist}: SCD of {first} and {second} swapped (chain {spoiled_chain})")

    # REFERENCE AND MODELS
    reference_path = build / "reference.v"
    reference_path.write_text(reference_text)
    reference_paths = [reference_path] + ([partition_path] if args.partition else [])
    reference_masters = set()
    for path in reference_files:
        reference_masters |= set(match.group(2) for match in INSTANCE.finditer(Path(path).read_text())
                                 if FLOP.match(match.group(2)))
    flop_models = build / "reference_flops.v"
    flop_models.write_text(reference_flops(reference_masters))
    masters = set()
    for path in dut_files + reference_files:
        masters |= set(match.group(2) for match in INSTANCE.finditer(Path(path).read_text()))
    srams = sram_stubs(build, [master for master in masters if master.startswith("RM_IHPSG13")])
    stubs = [srams]
    black_boxes = [name for name in args.black_box.split(",") if name]
    for name in black_boxes:
        counts = [len(re.findall(r"^\s*%s\s" % name, text, re.M)) for text in (netlist_text, reference_text)]
        print(f"black box {name}: {counts[0]} instances in the netlist, {counts[1]} in the reference")

    # The SRAMs are already held quiet above, with the ports of the kit's models.
    black_boxes = [name for name in black_boxes if not name.startswith("RM_IHPSG13")]
    if black_boxes:
        stubs.append(black_box_stubs(build, black_boxes, args.black_box_ports))
    cells = cell_models(build, reference_masters | {"sg13g2_slgcp_1"})

    bench = build / "scan_tb.sv"
    bench.write_text(testbench(args.top, ports(netlist, args.top), chains, indices, set(args.clocks.split()), args.seed))

    # The run itself takes seconds, so the C++ is compiled without optimization,
    # which cut the build of two partitions in place from 9 to 3 CPU minutes.
    obj = build / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_tb", "--Mdir", str(obj), "--build-jobs", str(args.threads), "-O1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               str(bench), str(flop_models), str(cells), *map(str, stubs),
               *map(str, reference_paths), *map(str, dut_files)]
    if CLOCK_GATE_MODEL.exists():
        command.append(str(CLOCK_GATE_MODEL))
    build_log = build / "verilator.log"
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"build failed, see {build_log}")
            sys.exit(2)
    run = subprocess.run([str(obj / "Vscan_tb")], capture_output=True, text=True)
    (build / "run.log").write_text(run.stdout + run.stderr)
    print(run.stdout.strip())
    passed = run.returncode == 0 and "SCAN PASS" in run.stdout
    if args.spoil:
        if passed or "SCAN FAIL" not in run.stdout or f"SCAN chain {spoiled_chain}:" not in run.stdout:
            print(f"spoiled netlist was not caught on chain {spoiled_chain}")
            sys.exit(1)
        print("spoiled netlist failed as it must")
        sys.exit(0)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
