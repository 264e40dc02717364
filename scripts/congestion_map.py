#!/usr/bin/env python3
"""Text map of a global route's overflow: tracks over capacity by gcell row and x bin."""
import argparse
import collections
import re
import sys

ITEM = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the router's congestion report")
    parser.add_argument("--bin", type=float, default=100.0, help="x bin in um")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    args = parser.parse_args()

    with open(args.report) as file:
        text = file.read()
    items = ITEM.findall(text)
    if text.count("violation type:") != len(items):
        print(f"unread entries in {args.report}", file=sys.stderr)
        return 2

    bins = int(args.width // args.bin) + 1
    cells = collections.defaultdict(int)
    for kind, _, _, _, over, x0, y0, _, _ in items:
        cells[(kind[0], float(y0), int(float(x0) // args.bin))] += int(over)

    header = "dir  row (um)  " + " ".join(f"{int(k * args.bin):>5}" for k in range(bins)) + "   total"
    print(header)
    for direction, row in sorted({(key[0], key[1]) for key in cells}, key=lambda key: (key[0], -key[1])):
        counts = [cells.get((direction, row, k), 0) for k in range(bins)]
        line = " ".join(f"{count:>5}" if count else "    ." for count in counts)
        print(f"{direction:<4} {row:>8.2f}  {line}   {sum(counts):>5}")
    print(f"total {sum(cells.values())} tracks on {len(items)} gcell edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
