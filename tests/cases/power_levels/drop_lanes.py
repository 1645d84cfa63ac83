#!/usr/bin/env python3
# ==============================================================================
# drop_lanes.py    A top report whose power leaves the lanes out
# ==============================================================================
"""Write a copy of the top's sign-off report as a top run beside a failed
lane run would give it: the levels check fails and the macro power lacks
the lanes' share.  power_levels.py must fail on it.

Usage: drop_lanes.py TOP_REPORT LANE_REPORT OUT
"""

import json
import sys

top_path, lane_path, out = sys.argv[1:]
top = json.load(open(top_path))
lanes_mw = 8 * json.load(open(lane_path))["figures"]["power_mw"]
top["checks"]["levels"] = {"status": "fail", "items": [
    {"name": "lane", "status": "fail", "text": "no run of its own has judged this GDS"}]}
for name in ("power_mw", "macro_power_mw"):
    top["figures"][name] -= lanes_mw
json.dump(top, open(out, "w"), indent=1)
