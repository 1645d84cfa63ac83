#!/usr/bin/env python3
# ==============================================================================
# spare_cells.py    Netlist copy with spare cells in every module
# ==============================================================================
# Spare cells as the layout will add them: named spare_*, inputs tied to a
# constant or to a tie cell, outputs open, flops with the clock tied off.

import re
import sys

SPARES = """\
  wire spare_tie_low;
  TIELOx1_ASAP7_75t_R spare_tie_0 (.L(spare_tie_low));
  SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(1'b0), .D(1'b0), .QN(), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_R spare_flop_1 (.CLK(spare_tie_low), .D(spare_tie_low), .QN(), .SE(spare_tie_low),
    .SI(spare_tie_low));
  NAND2xp33_ASAP7_75t_R spare_nand_0 (.A(1'b1), .B(spare_tie_low), .Y());
  INVx1_ASAP7_75t_R spare_inv_0 (.A(spare_tie_low), .Y());
  BUFx2_ASAP7_75t_R spare_buf_0 (.A(1'b0), .Y());
"""

source, target = sys.argv[1:3]
text, count = re.subn(r"^endmodule", SPARES + "endmodule", open(source).read(), flags=re.M)
if count == 0:
    sys.exit(f"spare_cells: no module in {source}")
open(target, "w").write(text)
print(f"spare_cells: 6 spare cells added to each of {count} modules in {target}")
