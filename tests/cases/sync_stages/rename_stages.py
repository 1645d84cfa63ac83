#!/usr/bin/env python3
# ==============================================================================
# rename_stages.py    Netlist copy with synchronizer stages renamed
# ==============================================================================
"""Deliberate fault for the synchronizer check: every instance named after
stage N of a synchronizer (stageN_q) is renamed to renamedN_q, for each N
given, so the check no longer finds those stages by their names.

Usage: rename_stages.py IN.v OUT.v N...
"""

import re
import sys

source, target = sys.argv[1:3]
stages = sys.argv[3:]
text = open(source).read()

total = 0
for stage in stages:
    instance = re.compile(r"^( *\w+ +\\\S*)stage" + stage + r"_q(\S* +\()", re.M)
    text, count = instance.subn(r"\g<1>renamed" + stage + r"_q\g<2>", text)
    if count == 0:
        sys.exit(f"rename_stages: no instance of stage{stage}_q in {source}")
    total += count

open(target, "w").write(text)
print(f"rename_stages: {total} instances renamed in {target}")
