#!/usr/bin/env python3
# ==============================================================================
# merge_liberty.py    Shift mode arcs added to a functional Liberty model
# ==============================================================================
"""Writes the functional model with the scan_clk arcs of the shift model.

Usage: merge_liberty.py FUNCTIONAL.lib SHIFT.lib OUT.lib --generator TEXT
"""

import argparse
import os
import re
import sys
from pathlib import Path

CLOCK = "scan_clk"

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\r?\n)|([(){};:,])|([^\s(){};:,"\\]+))', re.S)


class MergeError(Exception):
    pass


class Group:
    def __init__(self, kind, args, arg_spans, start):
        self.kind = kind
        self.args = args
        self.arg_spans = arg_spans
        self.start = start
        self.end = None
        self.attributes = {}
        self.statements = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------
# Every group keeps the offsets of its first token, its closing brace and its
# arguments, so that the output is cut from the input text unchanged.

def scan(text, path):
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise MergeError(f"{path}: line {line}: unreadable text")
            return result
        position = match.end()
        if match.group(1) or match.group(3):
            continue
        if match.group(2):
            result.append((match.group(2)[1:-1], match.start(2), match.end(2)))
        else:
            token = match.group(4) or match.group(5)
            result.append((token, match.start(4) if match.group(4) else match.start(5), position))


def parse(text, path):
    stream = scan(text, path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise MergeError(f"{path}: the file ends inside a group")
        token = stream[position]
        if expected is not None and token[0] != expected:
            line = text.count("\n", 0, token[1]) + 1
            raise MergeError(f"{path}: line {line}: '{expected}' expected, '{token[0]}' found")
        position += 1
        return token

    def peek():
        return stream[position][0] if position < len(stream) else None

    def arguments():
        take("(")
        args, spans = [], []
        while peek() != ")":
            token = take()
            if token[0] != ",":
                args.append(token[0])
                spans.append((token[1], token[2]))
        take(")")
        return args, spans

    def body(group):
        while True:
            name, start, _ = take()
            if name == "}":
                group.end = start + 1
                return
            if peek() == ":":
                take(":")
                value = []
                while peek() not in (";", "}", None):
                    value.append(take()[0])
                if peek() == ";":
                    take(";")
                group.attributes[name] = " ".join(value)
            elif peek() == "(":
                args, spans = arguments()
                if peek() == "{":
                    take("{")
                    child = Group(name, args, spans, start)
                    body(child)
                    group.groups.append(child)
                else:
                    end = stream[position - 1][2]
                    if peek() == ";":
                        end = take(";")[2]
                    group.statements.append((name, args, start, end))
            else:
                raise MergeError(f"{path}: ':' or '(' expected after '{name}'")

    kind, start, _ = take()
    if kind != "library":
        raise MergeError(f"{path}: begins with '{kind}', not with a library")
    library = Group(kind, *arguments(), start)
    take("{")
    body(library)
    if position != len(stream):
        raise MergeError(f"{path}: text after the library group")
    return library


def lines_of(text, start, end):
    """The whole lines from offset start to offset end."""
    first = text.rfind("\n", 0, start) + 1
    last = text.find("\n", end)
    last = len(text) if last < 0 else last + 1
    if text[first:start].strip() or text[end:last].strip():
        raise MergeError(f"line {text.count(chr(10), 0, start) + 1}: the group shares its lines")
    return first, last


def pins(group, path=()):
    for child in group.groups:
        if child.kind in ("pin", "bus", "bundle"):
            where = path + ((child.kind, child.name()),)
            yield where, child
            yield from pins(child, where)


def timings(group):
    return [child for child in group.groups if child.kind == "timing"]


def related(timing):
    return timing.attributes.get("related_pin", "").strip('"')


def the_cell(library, path):
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise MergeError(f"{path}: {len(cells)} cells, one expected")
    return cells[0]


def templates_of(library):
    return {group.name(): group for group in library.groups if group.kind.endswith("_template")}


def signature(template):
    return (template.kind, tuple(sorted(template.attributes.items())),
            tuple((name, tuple(args)) for name, args, _, _ in template.statements))


# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

def merge(functional_text, shift_text, functional_path, shift_path, generator):
    functional = parse(functional_text, functional_path)
    shift = parse(shift_text, shift_path)
    functional_cell = the_cell(functional, functional_path)
    shift_cell = the_cell(shift, shift_path)
    if functional_cell.name() != shift_cell.name():
        raise MergeError(f"cells {functional_cell.name()} and {shift_cell.name()} differ")

    functional_pins = dict(pins(functional_cell))
    clock_path = (("pin", CLOCK),)
    if clock_path not in functional_pins:
        raise MergeError(f"{functional_path}: no pin {CLOCK} in the cell")
    for where, pin in functional_pins.items():
        for timing in timings(pin):
            if related(timing) == CLOCK or where == clock_path:
                raise MergeError(f"{functional_path}: pin {where[-1][1]} already has an arc of {CLOCK}")

    # The shift model is written with test_mode and scan_en held at 1 and the
    # functional clocks at 0, as the chip holds them in shift, so each of
    # its arcs is of scan_clk.  The chip must time them in that mode alone,
    # as it times the functional arcs with scan_clk held at 0.
    clock_pin = None
    copied = []
    for where, pin in pins(shift_cell):
        if where == clock_path:
            clock_pin = pin
            continue
        for timing in timings(pin):
            if related(timing) != CLOCK:
                raise MergeError(f"{shift_path}: pin {where[-1][1]} has an arc of "
                                 f"'{related(timing) or timing.attributes.get('timing_type')}', not of {CLOCK}")
            if where not in functional_pins:
                raise MergeError(f"{functional_path}: no pin {where[-1][1]} for the arcs of the shift model")
            copied.append((where, timing))
    if clock_pin is None or not timings(clock_pin):
        raise MergeError(f"{shift_path}: pin {CLOCK} has no arc")
    if not copied:
        raise MergeError(f"{shift_path}: no pin has an arc of {CLOCK}")

    # Templates
    # Each writer numbers its own templates, so a table of the shift model
    # takes the functional model's template of the same content where there
    # is one, else a copy of its own under a new number.
    functional_templates = templates_of(functional)
    shift_templates = templates_of(shift)
    by_content = {signature(group): name for name, group in functional_templates.items()}
    numbers = [int(match.group(1)) for name in functional_templates
               if (match := re.fullmatch(r"template_(\d+)", name))]
    next_number = max(numbers, default=0) + 1
    renamed = {}
    added = []

    def template_for(name):
        nonlocal next_number
        if name == "scalar" or name in renamed:
            return
        if name not in shift_templates:
            raise MergeError(f"{shift_path}: template {name} is not defined")
        template = shift_templates[name]
        key = signature(template)
        if key not in by_content:
            new_name = f"template_{next_number}"
            while new_name in functional_templates:
                next_number += 1
                new_name = f"template_{next_number}"
            next_number += 1
            first, last = lines_of(shift_text, template.start, template.end)
            start, end = template.arg_spans[0]
            quote = '"' if shift_text[start] == '"' else ""
            added.append(shift_text[first:start] + quote + new_name + quote + shift_text[end:last])
            by_content[key] = new_name
        renamed[name] = by_content[key]

    def table_args(group):
        for child in group.groups:
            if group.kind not in ("timing", "internal_power"):
                yield from table_args(child)
            elif len(child.args) == 1:
                yield child.args[0], child.arg_spans[0]
            else:
                raise MergeError(f"{shift_path}: a {child.kind} table names no single template")

    def copy(group):
        first, last = lines_of(shift_text, group.start, group.end)
        pieces, at = [], first
        for name, (start, end) in sorted(table_args(group), key=lambda item: item[1]):
            template_for(name)
            quote = '"' if shift_text[start] == '"' else ""
            pieces += [shift_text[at:start], quote + renamed.get(name, name) + quote]
            at = end
        pieces.append(shift_text[at:last])
        return "".join(pieces)

    clock_text = copy(clock_pin)
    appended = {}
    for where, timing in copied:
        appended.setdefault(where, []).append(copy(timing))

    # Attributes that the shift model defines for itself
    functional_defines = {args[0] for name, args, _, _ in functional.statements if name == "define" and args}
    used = set()

    def attributes(group):
        used.update(group.attributes)
        for child in group.groups:
            attributes(child)

    attributes(clock_pin)
    for _, timing in copied:
        attributes(timing)
    defines = []
    for name, args, start, end in shift.statements:
        if name == "define" and args and args[0] in used and args[0] not in functional_defines:
            first, last = lines_of(shift_text, start, end)
            defines.append(shift_text[first:last])

    # Edits of the functional text
    edits = []
    first_line = functional_text.find("\n") + 1
    head = functional_text[:first_line].strip()
    if not (head.startswith("/* Generated by") and head.endswith("*/")):
        raise MergeError(f"{functional_path}: the first line is not a generator note")
    edits.append((0, first_line, f"/* Generated by {generator} from the routed layout; do not edit. */\n"))

    # New templates and defines after the last template, else ahead of the cell
    library_templates = [group for group in functional.groups if group.kind.endswith("_template")]
    if library_templates:
        at = lines_of(functional_text, library_templates[-1].start, library_templates[-1].end)[1]
    else:
        at = lines_of(functional_text, functional_cell.start, functional_cell.end)[0]
    if defines or added:
        edits.append((at, at, "".join(defines + added)))

    clock_first, clock_last = lines_of(functional_text, functional_pins[clock_path].start,
                                       functional_pins[clock_path].end)
    edits.append((clock_first, clock_last, clock_text))

    for where, texts in appended.items():
        pin = functional_pins[where]
        closing = functional_text.rfind("\n", 0, pin.end - 1) + 1
        if functional_text[closing:pin.end - 1].strip():
            raise MergeError(f"{functional_path}: pin {where[-1][1]} does not close on a line of its own")
        edits.append((closing, closing, "".join(texts)))

    edits.sort(key=lambda edit: (edit[0], edit[1]))
    pieces, at = [], 0
    for start, end, text in edits:
        if start < at:
            raise MergeError("two edits of the functional model overlap")
        pieces += [functional_text[at:start], text]
        at = end
    pieces.append(functional_text[at:])
    merged = "".join(pieces)

    summary = {"arcs": len(copied), "pins": len(appended), "clock arcs": len(timings(clock_pin)),
               "templates matched": len(set(renamed.values()) & set(functional_templates)),
               "templates added": len(added), "defines added": len(defines)}
    return merged, summary


# ------------------------------------------------------------------------------
# Check of the merged text
# ------------------------------------------------------------------------------

def check(merged, functional_text, summary, path):
    library = parse(merged, path)
    defined = set(templates_of(library)) | {"scalar"}
    cell = the_cell(library, path)
    count = 0
    clock_arcs = 0
    for where, pin in pins(cell):
        for timing in timings(pin):
            count += 1
            clock_arcs += related(timing) == CLOCK or where == (("pin", CLOCK),)
            for table in timing.groups:
                if table.args and table.args[0] not in defined:
                    raise MergeError(f"{path}: pin {where[-1][1]}: template {table.args[0]} is not defined")
    functional_library = parse(functional_text, "functional model")
    functional_count = sum(len(timings(pin)) for _, pin in pins(the_cell(functional_library, "functional model")))
    expected = summary["arcs"] + summary["clock arcs"]
    if clock_arcs != expected or count != functional_count + expected:
        raise MergeError(f"{path}: {count} arcs, {clock_arcs} of {CLOCK}; "
                         f"{functional_count} functional and {expected} shift arcs expected")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("functional")
    parser.add_argument("shift")
    parser.add_argument("out")
    parser.add_argument("--generator", required=True, help="make target and scripts named in the note")
    options = parser.parse_args()

    try:
        functional_text = Path(options.functional).read_text()
        shift_text = Path(options.shift).read_text()
        merged, summary = merge(functional_text, shift_text, options.functional, options.shift,
                                options.generator)
        count = check(merged, functional_text, summary, options.out)
    except (MergeError, OSError) as error:
        print(f"merge_liberty: {error}", file=sys.stderr)
        return 1

    temporary = f"{options.out}.part"
    Path(temporary).write_text(merged)
    os.replace(temporary, options.out)
    print(f"merge_liberty: {options.out}, {count} arcs")
    for name, value in summary.items():
        print(f"     {name:<20} {value:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
