#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py    Timing arcs of two Liberty models compared
# ==============================================================================
"""Compares the timing arcs of a reference Liberty model with those of a new
model of the same cell.  Every table of an arc that both files hold must
agree within an absolute or a relative tolerance, and no arc of the
reference may be missing from the new file.  An arc that only the new file
holds fails too, unless its name matches --allow-new.

Usage: compare_liberty.py REFERENCE.lib NEW.lib [--allow-new REGEX]
                          [--absolute PS] [--relative FRACTION] [--groups]

An arc is named "PIN <- RELATED_PIN TIMING_TYPE", followed by its sdf_cond
or when in brackets where it has one.  Where the two tables of an arc have
different breakpoints, each table is read at its own breakpoints and the
other one is interpolated there, as a timer would read it.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[(){};:,]|[^\s(){};:,"]+')
TIME_UNITS = {"1ps": 1e-12, "10ps": 1e-11, "100ps": 1e-10, "1ns": 1e-9}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


class Table:
    def __init__(self, variables, axes, values):
        self.variables = variables
        self.axes = axes
        self.values = values

    def points(self):
        if not self.axes:
            yield (), self.values[0][0]
        elif len(self.axes) == 1:
            for x, value in zip(self.axes[0], self.values[0]):
                yield (x,), value
        else:
            for x, row in zip(self.axes[0], self.values):
                for y, value in zip(self.axes[1], row):
                    yield (x, y), value

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], point[0])
        column = [interpolate(self.axes[1], row, point[1]) for row in self.values]
        return interpolate(self.axes[0], column, point[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = bisect.bisect_left(axis, x)
    if at < len(axis) and axis[at] == x:
        return values[at]
    upper = min(max(at, 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def peek(newlines=False):
        nonlocal position
        while not newlines and position < len(stream) and stream[position] == "\n":
            position += 1
        if position >= len(stream):
            raise LibertyError(f"{path}: the file ends inside a group")
        return stream[position]

    def take(expected=None, newlines=False):
        nonlocal position
        token = peek(newlines)
        if expected is not None and token != expected:
            context = " ".join(item for item in stream[max(0, position - 6):position + 3] if item != "\n")
            raise LibertyError(f"{path}: '{expected}' expected, '{token}' found near: {context}")
        position += 1
        return token

    def arguments():
        take("(")
        args = []
        while peek() != ")":
            token = take()
            if token != ",":
                args.append(token)
        take(")")
        return args

    # A statement ends at its semicolon, or where Liberty lets it be left
    # out: at the end of the line or before the closing brace
    def end_of_statement():
        if peek(newlines=True) in (";", "\n"):
            take(newlines=True)

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            if peek() == ":":
                take(":")
                value = []
                while peek(newlines=True) not in (";", "\n", "}"):
                    value.append(take())
                end_of_statement()
                group.attributes[name] = " ".join(value)
            elif peek() == "(":
                args = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    end_of_statement()
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"{path}: ':' or '(' expected after '{name}', '{peek()}' found")

    kind = take()
    library = Group(kind, arguments())
    take("{")
    body(library)
    if kind != "library":
        raise LibertyError(f"{path}: begins with '{kind}', not with a library")
    if any(token != "\n" for token in stream[position:]):
        raise LibertyError(f"{path}: text after the library group")
    return library


def numbers(args, where):
    rows = []
    for arg in args:
        try:
            rows.append([float(item) for item in arg.split(",") if item.strip()])
        except ValueError as error:
            raise LibertyError(f"{where}: unreadable numbers '{arg}'") from error
    return rows


# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------

def pins(group):
    for child in group.groups:
        if child.kind in ("pin", "bus", "bundle"):
            yield child
            yield from pins(child)


def table_of(group, templates, where):
    template = templates.get(group.name(), {})
    variables, axes = [], []
    for axis in (1, 2, 3):
        own = group.complex.get(f"index_{axis}")
        index = numbers(own[0], where)[0] if own else template.get(f"index_{axis}")
        if index is None:
            break
        variables.append(template.get(f"variable_{axis}", f"index_{axis}"))
        axes.append(index)
    values = numbers(group.complex.get("values", [[]])[0], where)
    if len(axes) > 2:
        raise LibertyError(f"{where}: tables of three axes are not compared")
    if len(axes) == 2:
        shape = [len(axes[1])] * len(axes[0])
    else:
        shape = [len(axes[0]) if axes else 1]
    if [len(row) for row in values] != shape:
        raise LibertyError(f"{where}: the values do not fit the index")
    return Table(variables, axes, values)


def arcs(library, path):
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            entry = {key: value for key, value in group.attributes.items() if key.startswith("variable_")}
            for axis in (1, 2, 3):
                if f"index_{axis}" in group.complex:
                    entry[f"index_{axis}"] = numbers(group.complex[f"index_{axis}"][0], path)[0]
            templates[group.name()] = entry
    templates["scalar"] = {}

    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")

    found = {}
    for pin in pins(cells[0]):
        for timing in (group for group in pin.groups if group.kind == "timing"):
            attributes = timing.attributes
            name = "{} <- {} {}".format(pin.name(), attributes.get("related_pin", "-"),
                                        attributes.get("timing_type", "combinational"))
            for qualifier in ("sdf_cond", "when"):
                if qualifier in attributes:
                    name += f" [{attributes[qualifier]}]"
            base, count = name, 2
            while name in found:
                name = f"{base} #{count}"
                count += 1
            found[name] = {table.kind: table_of(table, templates, f"{path}: {name} {table.kind}")
                           for table in timing.groups}
    return found


def time_unit(library, path):
    unit = library.attributes.get("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise LibertyError(f"{path}: time unit {unit} is not known")
    return TIME_UNITS[unit]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def kind_of(table):
    if "transition" in table:
        return "transition"
    if "constraint" in table:
        return "constraint"
    return "delay"


def group_of(name):
    match = re.match(r"(\S+) <- (\S+) (\S+)( \[.*\])?", name)
    pin, related, timing_type, qualifier = match.groups()
    return "{:<14} {:<10} {}{}".format(re.sub(r"\[\d+\]$", "[*]", pin), related, timing_type,
                                       " early" if qualifier else "")


def differences(reference, new):
    """(reference value, new value) at the breakpoints of both tables."""
    if reference.axes == new.axes:
        for (_, value), (_, new_value) in zip(reference.points(), new.points()):
            yield value, new_value
        return
    for point, value in reference.points():
        yield value, new.at(point)
    for point, value in new.points():
        yield reference.at(point), value


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--allow-new", default=None, help="regular expression of the arcs that only the new file may hold")
    parser.add_argument("--absolute", type=float, default=0.5, help="tolerance in ps (0.5)")
    parser.add_argument("--relative", type=float, default=0.01, help="tolerance as a fraction (0.01)")
    parser.add_argument("--groups", action="store_true", help="largest difference for each group of like arcs")
    parser.add_argument("--list", type=int, default=10, help="lines of each list to print (10)")
    options = parser.parse_args()

    try:
        reference_library = parse(options.reference)
        new_library = parse(options.new)
        reference = arcs(reference_library, options.reference)
        new = arcs(new_library, options.new)
        unit = time_unit(reference_library, options.reference)
        if time_unit(new_library, options.new) != unit:
            raise LibertyError("the two files have different time units")
    except (LibertyError, OSError) as error:
        print(f"FAIL compare_liberty: {error}")
        return 1
    if not reference:
        print(f"FAIL compare_liberty: no arc in {options.reference}")
        return 1
    absolute = options.absolute * 1e-12 / unit

    shared = [name for name in reference if name in new]
    only_reference = [name for name in reference if name not in new]
    only_new = [name for name in new if name not in reference]
    allowed = re.compile(options.allow_new) if options.allow_new else None
    unexpected = [name for name in only_new if not (allowed and allowed.search(name))]

    largest = {}
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    beyond = []
    compared = 0
    resampled = 0
    for name in shared:
        for kind in sorted(set(reference[name]) | set(new[name])):
            if kind not in reference[name] or kind not in new[name]:
                beyond.append((name, kind, "the table is in one file only"))
                continue
            table, new_table = reference[name][kind], new[name][kind]
            if table.variables != new_table.variables:
                beyond.append((name, kind, "the tables have different axes"))
                continue
            resampled += table.axes != new_table.axes
            worst = None
            for a, b in differences(table, new_table):
                compared += 1
                difference = abs(b - a)
                relative = difference / max(abs(a), abs(b)) if difference else 0.0
                entry = largest.setdefault(kind_of(kind), [0.0, "-", 0.0, "-"])
                if difference > entry[0]:
                    entry[0:2] = difference, f"{name} {kind}"
                if relative > entry[2]:
                    entry[2:4] = relative, f"{name} {kind}"
                group = groups[group_of(name)]
                group[0] += 1
                group[1] = min(group[1], b - a)
                group[2] = max(group[2], b - a)
                if difference > absolute and relative > options.relative:
                    if worst is None or difference > worst[0]:
                        worst = (difference, a, b)
            if worst:
                beyond.append((name, kind, f"{worst[1]:g} in the reference, {worst[2]:g} in the new file"))

    ps = unit / 1e-12
    print(f"compare_liberty: reference {options.reference}, {len(reference)} arcs")
    print(f"compare_liberty: new       {options.new}, {len(new)} arcs")
    print(f"     {'shared arcs':<28} {len(shared):>8}")
    print(f"     {'values compared':<28} {compared:>8}")
    print(f"     {'tables on other breakpoints':<28} {resampled:>8}")
    for kind in ("delay", "transition", "constraint"):
        if kind not in largest:
            print(f"     {kind + ' tables':<28} {'none':>8}")
            continue
        difference, where, relative, relative_where = largest[kind]
        print(f"     {'largest ' + kind:<28} {difference * ps:8.3f} ps  at {where}")
        print(f"     {'':<28} {100 * relative:8.3f} %   at {relative_where}")
    print(f"     {'only in reference':<28} {len(only_reference):>8}")
    print(f"     {'only in new':<28} {len(only_new):>8}  ({len(only_new) - len(unexpected)} allowed)")
    for name in only_reference[:options.list]:
        print(f"     only in reference: {name}")
    for name in unexpected[:options.list]:
        print(f"     only in new: {name}")

    if options.groups:
        print(f"     {'pins':<14} {'related':<10} {'type':<26} {'values':>8} {'new - reference, ps':>22}")
        for name, (count, low, high) in sorted(groups.items()):
            print(f"     {name:<51} {count:>8} {low * ps:+10.2f} to {high * ps:+8.2f}")

    failed = False
    if beyond:
        failed = True
        print(f"FAIL tolerance {len(beyond)} tables differ by more than {options.absolute} ps and "
              f"{100 * options.relative:g} %")
        for name, kind, what in beyond[:options.list]:
            print(f"     {name} {kind}: {what}")
    if only_reference:
        failed = True
        print(f"FAIL missing {len(only_reference)} arcs of the reference are not in the new file")
    if unexpected:
        failed = True
        print(f"FAIL unexpected {len(unexpected)} arcs are only in the new file")
    if not compared:
        failed = True
        print("FAIL tolerance no value was compared")
    if not failed:
        print(f"PASS tolerance {compared} values of {len(shared)} shared arcs agree within "
              f"{options.absolute} ps or {100 * options.relative:g} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
