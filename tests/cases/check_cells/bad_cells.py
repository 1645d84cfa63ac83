#!/usr/bin/env python3
# ==============================================================================
# bad_cells.py    Lane DEF with SLVT cells and hold-named logic
# ==============================================================================
"""Write a copy of a DEF in which every cell that has an SLVT twin uses it
and every combinational cell is renamed as if hold repair had inserted it.

Usage: bad_cells.py IN.def OUT.def SLVT.lef PREFIX
"""

import re
import sys


def main():
    source, target, slvt_lef, prefix = sys.argv[1:5]
    slvt = set(re.findall(r"^MACRO (\S+)", open(slvt_lef).read(), re.M))
    text = open(source).read()

    head, rest = text.split("\nCOMPONENTS", 1)
    components, tail = rest.split("\nEND COMPONENTS", 1)

    renamed = {}
    lines = []
    for line in components.split("\n"):
        match = re.match(r"(\s*- )(\S+) (\S+)(.*)", line)
        if match:
            lead, name, master, more = match.groups()
            twin = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master)
            if twin in slvt:
                master = twin
            if not re.match(r"(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)", master):
                renamed[name] = prefix + "_case_" + str(len(renamed))
                name = renamed[name]
            line = lead + name + " " + master + more
        lines.append(line)
    if not renamed:
        sys.exit("bad_cells: no combinational cell found to rename")

    def rename(match):
        return "( " + renamed.get(match.group(1), match.group(1)) + " "

    tail = re.sub(r"\( (\S+) ", rename, tail)
    open(target, "w").write(head + "\nCOMPONENTS" + "\n".join(lines) + "\nEND COMPONENTS" + tail)
    print(f"bad_cells: {len(renamed)} cells renamed, {target} written")


main()
