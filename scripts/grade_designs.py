#!/usr/bin/env python3
"""Design descriptions of a speed grade, written over the patched copies in the grade's build folder.

phy_clk and every rclk take the grade's period, each bench run gets it as +period_ns, and the
flow's constraints and settings become the grade's own files. pclk keeps its period.
"""
import json
import re
import sys

GRADES = {"9600": 0.8333}
FAST_CLOCK = re.compile(r"^(phy_clk|rclk\d|ch\d+_rclk\d)$")


def graded(design, grade):
    period = GRADES[grade]
    for clock in design["clocks"]:
        if FAST_CLOCK.match(clock["port"]):
            clock["period_ns"] = period
            clock["target_ns"] = period
    runs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = [f"{run} +period_ns={period}" for run in runs]
    flow = design["flow"]
    flow["sdc"] = [re.sub(r"_func\.sdc$", f"_func_{grade}.sdc", sdc) for sdc in flow["sdc"]]
    if flow.get("config"):
        flow["config"] = re.sub(r"config\.mk$", f"config_{grade}.mk", flow["config"])
    return design


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in GRADES:
        sys.exit(f"usage: grade_designs.py GRADE DESIGN.json ...; grades: {', '.join(GRADES)}")
    grade = sys.argv[1]
    for path in sys.argv[2:]:
        with open(path) as handle:
            design = json.load(handle)
        if not any(FAST_CLOCK.match(clock["port"]) for clock in design["clocks"]):
            sys.exit(f"{path}: no phy_clk or rclk to give the grade's period")
        with open(path, "w") as handle:
            json.dump(graded(design, grade), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
