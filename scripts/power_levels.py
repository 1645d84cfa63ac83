#!/usr/bin/env python3
# ==============================================================================
# power_levels.py    The top's power figure holds each lane's own run
# ==============================================================================
"""Check that the top's sign-off power counts every lane with the power of
the lane's own sign-off run on the same GDS, and print the figure by part.

Sign-off adds to each instance of a hardened block the power of that block's
own run, found under the sign-off folder, and only where the top's 'levels'
check finds that run passed on the GDS that the top reads.  A top run made
beside a lane run of another GDS, or one that failed, counts the lanes at
0 mW: the two figures of the working runs and the release run of revision 3
(141.6 and 158.1 mW on the same layout) differ by exactly eight lanes.

Usage: power_levels.py TOP_REPORT LANE_REPORT INSTANCES LIMITS_TOML

TOP_REPORT and LANE_REPORT are the report.json of each level's sign-off run,
INSTANCES the top's power/instances.tsv, LIMITS_TOML the top's limits, whose
[power] macro_mw gives what is added to each SRAM.
"""

import json
import sys
import tomllib

LANE = "lane"
SRAM = "fakeram7_256x256"
LANES = 8
SRAMS = 16
TOLERANCE_MW = 0.01


class PowerError(Exception):
    pass


def load(path):
    try:
        with open(path, "rb") as handle:
            return json.load(handle) if path.endswith(".json") else tomllib.load(handle)
    except (OSError, ValueError) as error:
        raise PowerError(f"{path}: {error}")


def figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise PowerError(f"{path}: no figure {name}")
    return float(value)


def instances(path):
    """Liberty power of each instance, in mW, by master."""
    by_master = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PowerError(f"{path}: {error}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise PowerError(f"{path}: the first line is not '{header}'")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise PowerError(f"{path}: unread line '{line}'")
        try:
            total = float(fields[5]) * 1e3
        except ValueError:
            raise PowerError(f"{path}: unread line '{line}'")
        by_master.setdefault(fields[1], []).append(total)
    return by_master


def main():
    if len(sys.argv) != 5:
        raise PowerError(__doc__.strip().splitlines()[-6])
    top_path, lane_path, instances_path, limits_path = sys.argv[1:]
    top, lane, limits = load(top_path), load(lane_path), load(limits_path)
    failures = []

    # The lane's own run: passed, with a power figure, on the GDS that the top read
    if lane.get("verdict") != "PASS":
        failures.append(f"the lane's run says {lane.get('verdict')}, not PASS")
    lane_mw = figure(lane, "power_mw", lane_path)
    lane_gds = {hash_ for name, hash_ in lane.get("inputs", {}).items() if name.endswith(".gds")}
    top_gds = {hash_ for name, hash_ in top.get("inputs", {}).items() if name.endswith("lane.gds")}
    if not lane_gds or not top_gds:
        raise PowerError("a report names no lane GDS among its inputs")
    if lane_gds != top_gds:
        failures.append("the top read another lane GDS than the lane's run judged")

    levels = top.get("checks", {}).get("levels")
    if not isinstance(levels, dict) or "status" not in levels:
        raise PowerError(f"{top_path}: no levels check")
    if levels["status"] != "pass":
        texts = "; ".join(item.get("text", "") for item in levels.get("items", []))
        failures.append(f"the top's levels check says {levels['status']}: {texts}")

    power = top.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        failures.append("the top's power check did not pass")

    # The macro figure is each SRAM's Liberty power and its added figure, and
    # each lane's own run
    by_master = instances(instances_path)
    srams = by_master.get(SRAM, [])
    if len(srams) != SRAMS or len(by_master.get(LANE, [])) != LANES:
        raise PowerError(f"{instances_path}: {len(srams)} SRAMs and {len(by_master.get(LANE, []))} lanes, "
                         f"expected {SRAMS} and {LANES}")
    try:
        added = float(limits["power"]["macro_mw"][SRAM])
    except (KeyError, TypeError, ValueError):
        raise PowerError(f"{limits_path}: no [power] macro_mw.{SRAM}")
    macro_mw = figure(top, "macro_power_mw", top_path)
    total_mw = figure(top, "power_mw", top_path)
    sram_mw = sum(srams) + SRAMS * added
    lanes_mw = macro_mw - sram_mw
    if abs(lanes_mw) < 0.005:
        lanes_mw = 0.0
    if abs(lanes_mw - LANES * lane_mw) > TOLERANCE_MW:
        failures.append(f"the lanes count {lanes_mw:.2f} mW in the macro figure, "
                        f"not {LANES} x {lane_mw:.3f} = {LANES * lane_mw:.2f} mW")

    print(f"power: top {total_mw:.1f} mW = cells {total_mw - macro_mw:.1f} + SRAMs {sram_mw:.1f} "
          f"({SRAMS} x ({sum(srams) / SRAMS:.2f} Liberty + {added:.1f} added)) + lanes {lanes_mw:.2f} "
          f"({LANES} x {lane_mw:.3f} from the lane's run)")
    if failures:
        for failure in failures:
            print(f"FAIL power_levels: {failure}")
        return 1
    print("PASS power_levels: every lane counts with its own run's power, on the GDS that the top read")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PowerError as error:
        print(f"FAIL power_levels: {error}")
        sys.exit(1)
