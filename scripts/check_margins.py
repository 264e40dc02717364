#!/usr/bin/env python3
"""Setup WNS of placement, clock tree and global route, less each stage's margin, against the signed-off WNS.

Exits 1 when a stage falls outside the window, and 2 when an input cannot be read in full.
"""
import argparse
import hashlib
import json
import re
import sys

WINDOW_PS = 30.0
CENTRE_PS = 15.0
STAGES = (
    ("placement", "PLACE_SETUP_MARGIN"),
    ("clock tree", "TREE_SETUP_MARGIN"),
    ("global route", "GLOBAL_ROUTE_SETUP_MARGIN"),
)
LEVELS = {
    "chan": "CHAN",
    "top": "TOP",
}
NUMBER = r"[-+]?\d+(?:\.\d*)?"


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def settings(paths, prefix):
    # a grade's settings file is read after the release's, and its values stand
    values = {}
    for path in paths:
        for line in read(path).splitlines():
            match = re.match(r"^(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    path = " and ".join(paths)
    margins = {}
    for stage, suffix in STAGES:
        name = f"{prefix}_{suffix}"
        if name not in values:
            raise InputError(f"{path} sets no {name}")
        if not re.fullmatch(NUMBER, values[name]):
            raise InputError(f"{path}: {name} = {values[name]} is not a number of ps")
        margins[stage] = float(values[name])
    return margins


def first_table(path):
    lines = read(path).splitlines()
    while lines and not lines[0].strip():
        lines.pop(0)
    table = []
    for line in lines:
        if not line.strip():
            break
        table.append(line)
    return table


# The top's table adds a hold row, an all row and notes in parentheses.
def placement_wns(path):
    lines = first_table(path)
    if not lines or not lines[0].startswith("group"):
        raise InputError(f"{path}: no group table")
    slacks = []
    for line in lines[1:]:
        match = re.fullmatch(rf"\s*(\w+)\s+({NUMBER})(?:\s+({NUMBER}))?\s*(?:\(.*\))?\s*", line)
        if not match:
            raise InputError(f"{path}: unparsed line: {line}")
        if match.group(1) in ("hold", "all"):
            continue
        if match.group(3) is None:
            raise InputError(f"{path}: unparsed line: {line}")
        slacks.append(float(match.group(2)))
    if not slacks:
        raise InputError(f"{path}: no path group")
    return min(slacks)


def stage_wns(path):
    lines = first_table(path)
    if not lines or not lines[0].split()[:3] == ["corner", "setup", "WNS"]:
        raise InputError(f"{path}: no corner table")
    for line in lines[1:]:
        match = re.fullmatch(rf"\s*(\w+)((?:\s+{NUMBER}){{4}})\s*", line)
        if not match:
            raise InputError(f"{path}: unparsed line: {line}")
        if match.group(1) == "slow":
            return float(match.group(2).split()[0])
    raise InputError(f"{path}: no slow corner")


def signed_off(path, figure, layout):
    try:
        report = json.loads(read(path))
        value = report["figures"][figure]
    except (ValueError, KeyError) as error:
        raise InputError(f"{path}: no figure {figure} ({error})")
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(layouts) != 1:
        raise InputError(f"{path} names {len(layouts)} layouts, not one")
    with open(layout, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if digest != report["inputs"][layouts[0]]:
        raise InputError(f"{layout} is not the layout that {path} signed off, so the stage reports are of another run")
    return float(value) * 1000.0, report.get("verdict", "unknown")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=sorted(LEVELS), default="chan")
    parser.add_argument("--config", nargs="+", help="settings files, a grade's after the release's; default: flow/LEVEL/config.mk")
    parser.add_argument("--placement", help="default: the level's placement slack report")
    parser.add_argument("--clock-tree", help="default: build/LEVEL/reports/4_cts_slack.rpt")
    parser.add_argument("--global-route", help="default: build/LEVEL/reports/5_grt_slack.rpt")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--figure", default="setup_slack_func_SS_ns")
    parser.add_argument("--layout", help="final layout of the run that made the stage reports")
    arguments = parser.parse_args()
    level = arguments.level
    placement_report = {"chan": "build/chan/placed_slack.rpt", "top": "build/top/placed.rpt"}[level]
    arguments.config = arguments.config or [f"flow/{level}/config.mk"]
    arguments.placement = arguments.placement or placement_report
    arguments.clock_tree = arguments.clock_tree or f"build/{level}/reports/4_cts_slack.rpt"
    arguments.global_route = arguments.global_route or f"build/{level}/reports/5_grt_slack.rpt"
    arguments.layout = arguments.layout or f"build/{level}/final/final.def"

    try:
        margins = settings(arguments.config, LEVELS[level])
        wns = {
            "placement": placement_wns(arguments.placement),
            "clock tree": stage_wns(arguments.clock_tree),
            "global route": stage_wns(arguments.global_route),
        }
        reference, verdict = signed_off(arguments.signoff, arguments.figure, arguments.layout)
    except (InputError, OSError) as error:
        print(f"MARGINS FAIL: {error}")
        return 2

    low = reference - WINDOW_PS
    print(f"signed-off WNS {reference:.1f} ps ({arguments.figure}, run verdict {verdict}), "
          f"window {low:.1f} to {reference:.1f} ps")
    print(f"{'stage':<14}{'WNS':>8}{'margin':>8}{'with margin':>13}{'optimism':>10}{'centred margin':>16}  result")
    failures = []
    for stage, _ in STAGES:
        margined = wns[stage] - margins[stage]
        optimism = wns[stage] - reference
        if margined > reference:
            result = f"optimistic by {margined - reference:.1f} ps"
        elif margined < low:
            result = f"pessimistic by {low - margined:.1f} ps"
        else:
            result = "in window"
        if result != "in window":
            failures.append(f"{stage} {result}")
        print(f"{stage:<14}{wns[stage]:8.1f}{margins[stage]:8.1f}{margined:13.1f}{optimism:10.1f}"
              f"{optimism + CENTRE_PS:16.1f}  {result}")
    if failures:
        print(f"MARGINS FAIL: {'; '.join(failures)}")
        return 1
    print("MARGINS PASS: every stage's WNS with margin lies within 30 ps below the signed-off WNS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
