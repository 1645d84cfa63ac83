#!/usr/bin/env python3
# ==============================================================================
# break_netlist.py    Netlist copy with one gate's function changed
# ==============================================================================
# Deliberate fault: the equivalence check must reject the netlist this writes.

import re
import sys

SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2",
         "XOR2": "XNOR2", "XNOR2": "XOR2"}

source, target, prefix = sys.argv[1:4]
text = open(source).read()

# Instances and their connections
instance = re.compile(r"^ *(\w+) +(\\?\S+) +\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = [(match, dict(pin.findall(match.group(3)))) for match in instance.finditer(text)]
drivers = {pins["Y"].strip(): match for match, pins in instances if "Y" in pins}

# First flop of the block, by name, whose D comes from a gate that can swap
chosen = None
for match, pins in sorted(instances, key=lambda item: item[0].group(2)):
    if not match.group(2).lstrip("\\").startswith(prefix + ".") or "D" not in pins:
        continue
    driver = drivers.get(pins["D"].strip())
    if driver is None:
        continue
    function = re.match(r"([A-Z]+\d)x", driver.group(1))
    if function and function.group(1) in SWAPS:
        chosen = (match, driver, function.group(1))
        break
if chosen is None:
    sys.exit(f"break_netlist: no gate to swap in front of a flop of {prefix}")

flop, gate, function = chosen
cell = gate.group(1).replace(function, SWAPS[function], 1)
start, end = gate.span(1)
open(target, "w").write(text[:start] + cell + text[end:])
print(f"break_netlist: {gate.group(2)} {gate.group(1)} -> {cell}, "
      f"in front of {flop.group(2).strip()}")
