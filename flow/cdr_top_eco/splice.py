"""Splice the changed nets' new wires from the scratch routing into the rewired DEF.

A new or rerouted net takes its wires from the scratch DEF. A branch net keeps
its own wires and gains the branch that the scratch routing made. Every other
line of the rewired DEF is copied unchanged.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Index of the first and last line of each net entry in the NETS section."""
    entries = {}
    inside = False
    name = None
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) ", line)
        if match:
            name = match.group(1)
            start = index
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            name = None
    return entries


def routing(lines, span):
    """The entry's routing lines, from '+ ROUTED' on, without the closing ';'."""
    first, last = span
    body = lines[first:last + 1]
    for offset, line in enumerate(body):
        if line.strip().startswith("+ ROUTED"):
            wires = body[offset:]
            wires[-1] = re.sub(r"\s*;\s*$", "", wires[-1].rstrip("\n")) + "\n"
            return wires
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--nets", required=True, help="eco_nets.tsv from the ECO stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    classes = {}
    with open(args.nets) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            classes[fields[1]] = fields[0]

    with open(args.rewired) as file:
        rewired = file.readlines()
    with open(args.scratch) as file:
        scratch = file.readlines()
    rewired_entries = net_entries(rewired)
    scratch_entries = net_entries(scratch)

    replacements = {}
    for name, kind in classes.items():
        if name not in rewired_entries or name not in scratch_entries:
            sys.exit(f"net {name} is missing from the rewired or the scratch DEF")
        new_wires = routing(scratch, scratch_entries[name])
        if not new_wires:
            sys.exit(f"the scratch routing left net {name} without wires")
        first, last = rewired_entries[name]
        entry = rewired[first:last + 1]
        old_wires = routing(rewired, rewired_entries[name])
        if kind == "branch":
            if not old_wires:
                sys.exit(f"branch net {name} has no wires of its own")
            new_wires[0] = new_wires[0].replace("+ ROUTED", "NEW", 1)
            body = [line for line in entry]
            body[-1] = re.sub(r"\s*;\s*$", "", body[-1].rstrip("\n")) + "\n"
            replacements[first] = (last, body + new_wires[:-1] + [new_wires[-1].rstrip("\n") + " ;\n"])
        else:
            if old_wires:
                sys.exit(f"{kind} net {name} still has wires in the rewired DEF")
            header = entry[:-1] + [re.sub(r"\s*;\s*$", "", entry[-1].rstrip("\n")) + "\n"]
            replacements[first] = (last, header + new_wires[:-1] + [new_wires[-1].rstrip("\n") + " ;\n"])

    with open(args.out, "w") as file:
        index = 0
        while index < len(rewired):
            if index in replacements:
                last, body = replacements[index]
                file.writelines(body)
                index = last + 1
            else:
                file.write(rewired[index])
                index += 1
    print(f"spliced {len(replacements)} nets into {args.out}")


if __name__ == "__main__":
    main()
