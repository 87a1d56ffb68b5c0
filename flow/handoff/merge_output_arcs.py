"""Merge the clock-to-output arcs of a second timing model of the top into the first."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def block_end(text, start):
    """Index just past the brace that closes the first brace at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % start)


def blocks(text, pattern, offset=0):
    """(name, start, end) of every group whose head matches pattern."""
    return [(match.group(1), offset + match.start(), offset + block_end(text, match.start()))
            for match in re.finditer(pattern, text, re.M)]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def templates(text):
    found = {}
    for name, start, end in blocks(text, r"^[ \t]*lu_table_template\((\w+)\)\s*\{"):
        body = text[start:end]
        axes = []
        for number in (1, 2):
            variable = re.search(r"variable_%d\s*:\s*(\w+)" % number, body)
            index = re.search(r'index_%d\("([^"]*)"\)' % number, body)
            if variable and index:
                axes.append((variable.group(1), numbers(index.group(1))))
        found[name] = axes
    return found


def output_arcs(text):
    """Clock-to-output groups of every output pin: {pin: {(related pin, type, early): {table: (start, end)}}}."""
    arcs = {}
    for pin, start, end in blocks(text, r'^[ \t]*pin\("([^"]+)"\)\s*\{'):
        if not re.search(r"direction\s*:\s*output\s*;", text[start:end]):
            continue
        for _, arc_start, arc_end in blocks(text[start:end], r"^[ \t]*timing(\(\))\s*\{", start):
            arc = text[arc_start:arc_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge") or not related:
                continue
            key = (related.group(1), kind.group(1), "sdf_cond" in arc)
            tables = {table: (table_start, table_end) for table, table_start, table_end
                      in blocks(arc, r"^[ \t]*(%s)\(\w+\)\s*\{" % "|".join(TABLES), arc_start)}
            arcs.setdefault(pin, {})[key] = tables
    return arcs


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, text, start, end, known):
        body = text[start:end]
        self.template = re.search(r"\((\w+)\)", body).group(1)
        self.axes = known[self.template]
        self.rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\((.*?)\)\s*;", body,
                                                                                 re.S).group(1))]

    def value(self, point):
        """The table at {variable: value}, bilinear and extrapolated as a timer reads it."""
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.rows[0], point[self.axes[0][0]])
        (first, first_axis), (second, second_axis) = self.axes
        column = [interpolate(second_axis, row, point[second]) for row in self.rows]
        return interpolate(first_axis, column, point[first])

    def points(self):
        if len(self.axes) == 1:
            return [[{self.axes[0][0]: x} for x in self.axes[0][1]]]
        (first, first_axis), (second, second_axis) = self.axes
        return [[{first: x, second: y} for y in second_axis] for x in first_axis]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the timing model of the whole top")
    parser.add_argument("--extra", required=True, help="a model of the same corner with other output paths")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    model = open(args.model).read()
    extra = open(args.extra).read()
    model_templates = templates(model)
    extra_templates = templates(extra)
    model_arcs = output_arcs(model)
    extra_arcs = output_arcs(extra)

    # Each table of the first model takes, at each of its own points, the
    # larger late or the smaller early value of the two models.
    edits = []
    changed = set()
    for pin, groups in extra_arcs.items():
        for key, tables in groups.items():
            if key not in model_arcs.get(pin, {}):
                print("%s: arc %s only in %s" % (pin, key, args.extra), file=sys.stderr)
                sys.exit(1)
            early = key[2]
            for table, (start, end) in tables.items():
                ours = Table(model, *model_arcs[pin][key][table], model_templates)
                theirs = Table(extra, start, end, extra_templates)
                rows = []
                for row, points in zip(ours.rows, ours.points()):
                    merged = [(min if early else max)(value, theirs.value(point)) for value, point in zip(row, points)]
                    if any(abs(a - b) > 1e-6 for a, b in zip(merged, row)):
                        changed.add(pin)
                    rows.append(",".join("%.5f" % value for value in merged))
                text_start, text_end = model_arcs[pin][key][table]
                body = model[text_start:text_end]
                values = re.search(r"values\((.*?)\)\s*;", body, re.S)
                joined = ',\\\n '.join('"%s"' % row for row in rows)
                edits.append((text_start + values.start(1), text_start + values.end(1), joined))
    for start, end, text in sorted(edits, reverse=True):
        model = model[:start] + text + model[end:]
    open(args.out, "w").write(model)
    print("output arcs of %d pins changed by %s: %s" % (len(changed), args.extra, " ".join(sorted(changed))))


if __name__ == "__main__":
    main()
