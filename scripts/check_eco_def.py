#!/usr/bin/env python3
"""Hold a metal-only change's final DEF to its start: only the changed nets differ."""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def entries(body):
    """Each statement of a section by its name, as its lines."""
    found = {}
    for statement in re.split(r"(?m)^\s*- ", body)[1:]:
        name = statement.split(None, 1)[0]
        found[name] = [line.strip() for line in statement.strip().rstrip(";").splitlines()]
    return found


def wiring(lines):
    """Routing statements of a net entry, one a shape, without the leading keyword."""
    text = " ".join(lines)
    if "+ ROUTED" not in text:
        return []
    routed = text.split("+ ROUTED", 1)[1]
    return [re.sub(r"\s+", " ", piece).strip() for piece in re.split(r"\bNEW\b", routed) if piece.strip()]


def connections(lines):
    return sorted(re.findall(r"\( (\S+ \S+) \)", " ".join(lines).split("+", 1)[0]))


def spoil(text):
    """A copy with the first wire point of the first routed net outside the change moved by one track."""
    match = re.search(r"(?m)^(\s*\+ ROUTED \S+ \( )(\d+) ", text[text.index("\nNETS "):])
    if not match:
        raise ValueError("no routed net to spoil")
    start = text.index("\nNETS ") + match.start(2)
    end = text.index("\nNETS ") + match.end(2)
    return text[:start] + str(int(text[start:end]) + 480) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the release's final DEF")
    parser.add_argument("--after", required=True, help="the change's final DEF")
    parser.add_argument("--nets", required=True, help="the change's net list: kind and name a line")
    parser.add_argument("--spoil", metavar="DEF", help="write a copy with one held wire moved and check that")
    args = parser.parse_args()

    changed = {}
    for line in Path(args.nets).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 2:
            changed[fields[1]] = fields[0]
    if not changed:
        raise ValueError(f"{args.nets} lists no net")
    before = Path(args.before).read_text()
    after = Path(args.after).read_text()
    if args.spoil:
        spoiled = spoil(after)
        Path(args.spoil).write_text(spoiled)
        print(f"checking a copy with one held wire moved, {args.spoil}")
        after = spoiled

    failed = 0

    def check(name, good, detail):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'}  {name:<20} {detail}")
        failed += not good

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        same = section(before, name) == section(after, name)
        check(name.lower(), same, "unchanged" if same else "differs from the start")

    old_nets = entries(section(before, "NETS"))
    new_nets = entries(section(after, "NETS"))
    moved = [name for name in old_nets if name not in changed and old_nets[name] != new_nets.get(name)]
    added = [name for name in new_nets if name not in old_nets and name not in changed]
    check("held nets", not moved and not added,
          f"{len(old_nets) - len([name for name in changed if name in old_nets])} nets outside the change"
          + (f", {len(moved)} differ: {moved[:4]}" if moved else ", all unchanged")
          + (f", {len(added)} new nets outside the list: {added[:4]}" if added else ""))

    problems = []
    for name, kind in sorted(changed.items()):
        if name not in new_nets:
            problems.append(f"{name} missing")
        elif not wiring(new_nets[name]):
            problems.append(f"{name} has no wires")
        elif kind == "new" and name in old_nets:
            problems.append(f"{name} is not new")
        elif kind == "branch":
            kept = set(wiring(new_nets[name]))
            lost = [shape for shape in wiring(old_nets.get(name, [])) if shape not in kept]
            extra = set(connections(new_nets[name])) - set(connections(old_nets.get(name, [])))
            if lost:
                problems.append(f"{name} lost {len(lost)} of its old shapes")
            if len(extra) != 1:
                problems.append(f"{name} gained {len(extra)} pins, not one")
    check("changed nets", not problems,
          f"{len(changed)} nets ({', '.join(f'{sum(kind == k for kind in changed.values())} {k}' for k in ('new', 'reroute', 'branch'))})"
          + (f"; {'; '.join(problems[:4])}" if problems else ", each routed, branches over their old wires"))

    print(f"{failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError, IndexError) as error:
        print(f"check could not run: {error!r}")
        sys.exit(2)
