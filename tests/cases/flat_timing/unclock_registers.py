#!/usr/bin/env python3
# ==============================================================================
# unclock_registers.py    Netlist copy with registers off their clock
# ==============================================================================
"""Deliberate fault for the count of clocked registers.  Of the scan flops
whose name matches PATTERN, taken by name, the first has its clock pin left
open, the second has it tied to 0, and the third takes its clock through an
AND gate whose other input is tied to 0.  The gated one is still found by a
search from its clock that ignores constants.  A spare flop (spare_flop_0)
with every input tied to 0 is added as well, which the check must set apart.

Usage: unclock_registers.py IN.v OUT.v PATTERN
"""

import re
import sys

SPARE = "SDFHx1_ASAP7_75t_R"
GATE = "AND2x2_ASAP7_75t_R"

source, target, pattern = sys.argv[1:4]
text = open(source).read()

flop = re.compile(r"^ *SDF\w+ +(\\?\S+) +\((.*?)\);", re.M | re.S)
flops = sorted((match.group(1), match) for match in flop.finditer(text)
               if re.search(pattern, match.group(1)) and ".CLK(" in match.group(2))
if len(flops) < 3:
    sys.exit(f"unclock_registers: fewer than three scan flops matching {pattern} in {source}")

clock = re.compile(r"\.CLK\((\\\S+ |[^()]*)\)")
gated = clock.search(flops[2][1].group(2)).group(1).strip()
if not gated:
    sys.exit(f"unclock_registers: the clock pin of {flops[2][0]} is open already")

# Edit from the end of the text, so that earlier offsets stay valid
edits = [(flops[0][1], ".CLK()"), (flops[1][1], ".CLK(1'b0)"), (flops[2][1], ".CLK(unclock_gate_net)")]
for match, connection in sorted(edits, key=lambda edit: edit[0].start(2), reverse=True):
    body = clock.sub(connection, match.group(2), count=1)
    text = text[:match.start(2)] + body + text[match.end(2):]

declarations = re.search(r"^ *wire ", text, re.M).start()
text = text[:declarations] + " wire unclock_gate_net;\n" + text[declarations:]
added = [f" {GATE} unclock_gate (.A({gated}), .B(1'b0), .Y(unclock_gate_net));",
         f" {SPARE} spare_flop_0 (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());"]
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + "\n".join(added) + "\n" + text[end:])
print(f"unclock_registers: clock pin of {flops[0][0]} left open, of {flops[1][0]} tied to 0, "
      f"of {flops[2][0]} gated off; spare_flop_0 added in {target}")
