#!/usr/bin/env python3
# ==============================================================================
# undefined_template.py    Liberty model with a table of no template
# ==============================================================================
"""Write a copy of a Liberty model in which the first table of an arc of
scan_clk names a template that the library does not define.

Usage: undefined_template.py IN.lib OUT.lib
"""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    arc = re.search(r'related_pin : "scan_clk";', text)
    table = re.compile(r'\n\s*\w+\((\w+)\) \{').search(text, arc.end()) if arc else None
    if not table:
        sys.exit(f"undefined_template: {source} has no table in an arc of scan_clk")

    name = "template_undefined"
    if name in text:
        sys.exit(f"undefined_template: {source} already names {name}")
    with open(target, "w") as file:
        file.write(text[:table.start(1)] + name + text[table.end(1):])
    print(f"undefined_template: {table.group(1)} made {name} at offset {table.start(1)}")


if __name__ == "__main__":
    main()
