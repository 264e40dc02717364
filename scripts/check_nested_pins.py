#!/usr/bin/env python3
"""Check that every judged DRC marker of the top lies on a power pin of an SRAM inside a partition.

The top's DRC reads each partition's GDS, in which the SRAMs are empty cells, so the partition's via pads
on the SRAMs' M4 power pins stand there without the pins they land on. The partition's own DRC draws those
pins and passes. This script stands in for the top's DRC on such markers only: any other marker fails it.
"""
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.001


def def_units(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def placements(text, master):
    units = def_units(text)
    found = []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for name, x, y, orient in pattern.findall(text):
        found.append((name, int(x) / units, int(y) / units, orient))
    return found


def die_size(text):
    units = def_units(text)
    x0, y0, x1, y1 = (int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    return (x1 - x0) / units, (y1 - y0) / units


def lef_macro(path, name):
    text = Path(path).read_text()
    body = text[text.index(f"MACRO {name}"):]
    body = body[:body.index(f"END {name}")]
    width, height = (float(v) for v in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    rects = []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(v) for v in words[1:5]))
    return width, height, rects


def local(x, y, origin_x, origin_y, orient, width, height):
    lx, ly = x - origin_x, y - origin_y
    if orient in ("FN", "S"):
        lx = width - lx
    if orient in ("FS", "S"):
        ly = height - ly
    if orient not in ("N", "FN", "S", "FS"):
        raise ValueError(f"orientation {orient} is not handled")
    return lx, ly


def inside(point, rect):
    x, y = point
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--violations", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--chan-def", type=Path, required=True)
    parser.add_argument("--sram-lef", type=Path, required=True)
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    rules = [item["name"].split("/", 1)[1] for item in report["checks"]["drc"]["items"]
             if item["name"].startswith("rule/") and item["status"] != "pass"]
    if not rules:
        print("NESTED PINS FAIL: the report lists no failing DRC rule, so there is nothing to stand in for")
        return 1

    top_text = args.top_def.read_text()
    chan_text = args.chan_def.read_text()
    chan_width, chan_height = die_size(chan_text)
    partitions = placements(top_text, "drumfish_chan")
    srams = placements(chan_text, "fakeram_256x64")
    sram_width, sram_height, pins = lef_macro(args.sram_lef, "fakeram_256x64")
    if not partitions or not srams or not pins:
        print(f"NESTED PINS FAIL: read {len(partitions)} partitions, {len(srams)} SRAMs and {len(pins)} M4 power pins")
        return 1

    markers = 0
    stray = []
    for line in args.violations.read_text().splitlines():
        words = line.split()
        if not words or words[0] not in rules:
            continue
        if len(words) != 5:
            print(f"NESTED PINS FAIL: unreadable marker line: {line}")
            return 1
        markers += 1
        ends = [(float(words[1]), float(words[2])), (float(words[3]), float(words[4]))]
        placed = False
        for _, px, py, porient in partitions:
            if not all(px <= x <= px + chan_width and py <= y <= py + chan_height for x, y in ends):
                continue
            for _, sx, sy, sorient in srams:
                points = [local(*local(x, y, px, py, porient, chan_width, chan_height), sx, sy, sorient, sram_width, sram_height)
                          for x, y in ends]
                if any(all(inside(point, rect) for point in points) for rect in pins):
                    placed = True
                    break
            if placed:
                break
        if not placed:
            stray.append(line)

    if markers == 0:
        print(f"NESTED PINS FAIL: no marker of {', '.join(rules)} found in {args.violations}")
        return 1
    print(f"NESTED PINS: {markers} markers of {', '.join(rules)}, {markers - len(stray)} on SRAM power pins inside partitions")
    if stray:
        for line in stray[:10]:
            print(f"NESTED PINS FAIL off the SRAM pins: {line}")
        print(f"NESTED PINS FAIL: {len(stray)} markers lie elsewhere")
        return 1
    print("NESTED PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
