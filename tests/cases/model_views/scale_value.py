#!/usr/bin/env python3
# ==============================================================================
# scale_value.py    Liberty model with one arc value scaled
# ==============================================================================
"""Write a copy of a Liberty model in which the first table value of a timing
arc that lies over 100 time units is multiplied by FACTOR.

Usage: scale_value.py IN.lib OUT.lib FACTOR
"""

import re
import sys


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()

    start = text.find("timing()")
    for match in re.finditer(r'values\("([-0-9.e]+)', text[start:] if start >= 0 else ""):
        value = float(match.group(1))
        if abs(value) > 100.0:
            at = start + match.start(1)
            break
    else:
        sys.exit(f"scale_value: {source} has no arc value over 100")

    pin = re.findall(r'pin\("([^"]+)"\)', text[:at])[-1]
    scaled = f"{value * factor:.2f}"
    with open(target, "w") as file:
        file.write(text[:at] + scaled + text[at + len(match.group(1)):])
    print(f"scale_value: pin {pin}, {match.group(1)} made {scaled}")


if __name__ == "__main__":
    main()
