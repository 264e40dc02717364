"""Hold slack across the partitions' pins, flat timing against the partition's view.

Reads the two tables of scripts/view_flat_hold.tcl and, for each path into a partition
(by startpoint and partition) and out of one (by partition and endpoint), gives the
difference flat less view, grouped by the kind of port or register.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_table(path):
    into, out = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: unreadable line")
            start, end, slack = fields[0], fields[1], float(fields[2])
            start_in = re.match(r"(u_chan\d)/", start)
            end_in = re.match(r"(u_chan\d)/", end)
            if end_in and not start_in:
                key = (start, end_in.group(1))
                into[key] = min(into.get(key, slack), slack)
            elif start_in and not end_in:
                key = (start_in.group(1), end)
                out[key] = min(out.get(key, slack), slack)
    return into, out


def kind(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    match = re.match(r"(ch\d_)?([a-z]+)", name)
    return match.group(2) if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("flat")
    arguments = parser.parse_args()
    view = read_table(arguments.view)
    flat = read_table(arguments.flat)
    for direction, view_paths, flat_paths, side in (("into", view[0], flat[0], 0), ("out of", view[1], flat[1], 1)):
        groups = defaultdict(list)
        for key, slack in view_paths.items():
            if key in flat_paths:
                groups[kind(key[side])].append((flat_paths[key] - slack, slack, flat_paths[key], key))
        print(f"paths {direction} a partition: {sum(len(g) for g in groups.values())} in both readings, "
              f"{len(set(view_paths) - set(flat_paths))} within 40 ps in the view only, "
              f"{len(set(flat_paths) - set(view_paths))} in flat timing only")
        for name, group in sorted(groups.items()):
            group.sort()
            differences = [entry[0] for entry in group]
            print(f"  {name:8s} {len(group):5d} paths, flat less view {differences[0]:+.2f} to {differences[-1]:+.2f} ps "
                  f"(median {differences[len(group) // 2]:+.2f}), worst view {min(e[1] for e in group):.2f}, "
                  f"worst flat {min(e[2] for e in group):.2f}, view most hopeful at {group[0][3][0]} {group[0][3][1]}")


if __name__ == "__main__":
    main()
