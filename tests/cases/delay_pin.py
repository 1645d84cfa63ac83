#!/usr/bin/env python3
# ==============================================================================
# delay_pin.py    Netlist copy with a delay chain in front of a pin
# ==============================================================================
"""Deliberate fault for the timing checks: the given pin of the first
instance, by name, that matches PATTERN is fed through a chain of delay
cells.  On a D pin this makes a slow path, on a clock pin a late clock.

Usage: delay_pin.py IN.v OUT.v PATTERN PIN CELLS
"""

import re
import sys

CELL = "HB4xp67_ASAP7_75t_R"

source, target, pattern, pin, cells = sys.argv[1:6]
cells = int(cells)
text = open(source).read()

instance = re.compile(r"^ *(\w+) +(\\?\S+) +\((.*?)\);", re.M | re.S)
found = sorted((match.group(2), match) for match in instance.finditer(text)
               if re.search(pattern, match.group(2)) and f".{pin}(" in match.group(3))
if not found:
    sys.exit(f"delay_pin: no instance matching {pattern} with a pin {pin} in {source}")
name, match = found[0]

connection = re.search(r"\." + pin + r"\((\\\S+ |[^()]*)\)", match.group(3))
body = match.group(3)[:connection.start()] + f".{pin}(delay_pin_net_0)" + match.group(3)[connection.end():]

chain = [f" wire delay_pin_net_{index};" for index in range(cells + 1)]
chain += [f" {CELL} delay_pin_{index} (.A(delay_pin_net_{index + 1}), .Y(delay_pin_net_{index}));"
          for index in range(cells)]
chain += [f" assign delay_pin_net_{cells} = {connection.group(1).strip()};"]

text = text[:match.start(3)] + body + text[match.end(3):]
end = text.index("endmodule")
open(target, "w").write(text[:end] + "\n".join(chain) + "\n" + text[end:])
print(f"delay_pin: {cells} delay cells in front of {name}/{pin}")
