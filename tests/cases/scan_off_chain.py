#!/usr/bin/env python3
"""Copy a netlist and its chain list with one flop in the middle of a chain taken off the chain."""
import re
import sys


def instance_pattern(name):
    return re.compile(r"(\s\\?" + re.escape(name) + r"\s+\()(.*?)(\);)", re.S)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_off_chain.py NETLIST CHAIN_FILE CHAIN NETLIST_OUTPUT CHAIN_OUTPUT")
    netlist_path, chain_path, chain, netlist_output, chain_output = sys.argv[1:]
    chain = int(chain)

    with open(chain_path) as handle:
        lines = handle.readlines()
    header = None
    members = []
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
            if current == chain:
                header = index
        elif current == chain and len(words) == 2:
            members.append((index, words[0].replace("\\", ""), words[1]))
    flops = [position for position, member in enumerate(members) if member[2].startswith("SDF")]
    if header is None or len(flops) < 3:
        sys.exit(f"{chain_path}: chain {chain} has fewer than three scan flops")

    # the middle flop, with a flop behind it
    position = flops[len(flops) // 2]
    if position + 1 >= len(members) or not members[position + 1][2].startswith("SDF"):
        sys.exit(f"{chain_path}: chain {chain} has no scan flop behind its middle one")
    line_index, victim, _ = members[position]
    successor = members[position + 1][1]

    with open(netlist_path) as handle:
        text = handle.read()
    found = instance_pattern(victim).search(text)
    scan_input = found and re.search(r"\.SI\(([^)]*)\)", found.group(2))
    if not scan_input:
        sys.exit(f"{netlist_path}: no instance {victim} with a scan input")
    link = scan_input.group(1)

    # the flop behind takes the link, and the flop's own scan input is tied low
    ports = found.group(2).replace(scan_input.group(0), ".SI(1'b0)")
    text = text[:found.start(2)] + ports + text[found.end(2):]
    found = instance_pattern(successor).search(text)
    if not found or ".SI(" not in found.group(2):
        sys.exit(f"{netlist_path}: no instance {successor} with a scan input")
    ports = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({link})", found.group(2))
    text = text[:found.start(2)] + ports + text[found.end(2):]

    words = lines[header].split()
    lines[header] = f"chain {chain} length {int(words[3]) - 1} inversions {int(words[5]) - 1}\n"
    del lines[line_index]

    with open(netlist_output, "w") as handle:
        handle.write(text)
    with open(chain_output, "w") as handle:
        handle.writelines(lines)
    print(victim)


if __name__ == "__main__":
    main()
