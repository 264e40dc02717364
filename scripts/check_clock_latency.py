#!/usr/bin/env python3
"""Compare the phy_clk latency that the integration notes ask of the chip with the built block.

The notes give, for each corner, the latency at which the DFI controller and the slices must
see phy_clk. The port budgets count from the mean clock arrival at the block's registers, so
that figure must equal the mean arrival that flat timing measures over both levels.
"""
import argparse
import re
import sys
from pathlib import Path

# a speed grade's rows name the grade after the clock
ROW = re.compile(r"^``phy_clk``\s+(?:(\d{4})\s+)?(SS|TT|FF)\s+(\d+(?:\.\d+)?) ps\s+(\d+(?:\.\d+)?) ps\s*$")
MEAN = re.compile(r"^flat: clock phy_clk registers (\d+) mean (-?\d+(?:\.\d+)?) ")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def stated(notes, grade):
    figures = {}
    for line in notes.read_text().splitlines():
        match = ROW.match(line.strip())
        if match and match.group(1) == grade:
            figures[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    return figures


def measured(log):
    if not log.exists():
        return None
    for line in log.read_text().splitlines():
        match = MEAN.match(line)
        if match:
            return float(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", type=Path, default=Path("doc/integration.rst"))
    parser.add_argument("--flat", type=Path, default=Path("build/flat"))
    parser.add_argument("--grade", help="the speed grade's rows, such as 9600; default: the 8533 grade's")
    args = parser.parse_args()

    figures = stated(args.notes, args.grade)
    failed = False
    for corner in CORNERS:
        if corner not in figures:
            print(f"LATENCY FAIL {corner}: no phy_clk latency row{' of grade ' + args.grade if args.grade else ''} in {args.notes}")
            failed = True
            continue
        latency, tolerance = figures[corner]
        log = args.flat / f"{CORNERS[corner]}-func.log"
        mean = measured(log)
        if mean is None:
            print(f"LATENCY FAIL {corner}: no phy_clk mean arrival in {log}")
            failed = True
            continue
        verdict = "ok" if abs(mean - latency) <= tolerance else "off"
        print(f"LATENCY {corner}: stated {latency:.1f} ps +/- {tolerance:.1f}, measured mean {mean:.1f} ps, {verdict}")
        if verdict != "ok":
            print(f"LATENCY FAIL {corner}: the built block's mean arrival is {mean - latency:+.1f} ps from the notes")
            failed = True
    print("LATENCY FAIL" if failed else "LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
