#!/usr/bin/env python3
# ==============================================================================
# break_link.py    Lane netlist copy with one scan link tied low
# ==============================================================================
# Deliberate fault: the scan input of the middle scan flop, by name, is tied
# to 0, so the chain through it shifts only zeros from there on.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flop = re.compile(r"^ *SDF\w+ +(\\?\S+) +\((.*?)\);", re.M | re.S)
flops = sorted((match.group(1), match) for match in flop.finditer(text) if ".SI(" in match.group(2))
if not flops:
    sys.exit(f"break_link: no scan flop in {source}")

name, match = flops[len(flops) // 2]
body = re.sub(r"\.SI\((\\\S+ |[^()]*)\)", ".SI(1'b0)", match.group(2), count=1)
open(target, "w").write(text[:match.start(2)] + body + text[match.end(2):])
print(f"break_link: scan input of {name} tied to 0 in {target}")
