#!/usr/bin/env python3
"""Copy a netlist with the scan input of one flop left open, in the middle of a chain."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_cut_link.py NETLIST CHAIN_FILE CHAIN OUTPUT")
    netlist_path, chain_path, chain, output_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

    elements = []
    current = None
    with open(chain_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                current = int(words[1])
            elif current == chain and len(words) == 2 and words[1].startswith("SDF"):
                elements.append(words[0].replace("\\", ""))
    if not elements:
        sys.exit(f"{chain_path}: chain {chain} has no scan flops")
    victim = elements[len(elements) // 2]

    with open(netlist_path) as handle:
        text = handle.read()
    name = re.escape(victim)
    instance = re.compile(r"(\s\\?" + name + r"\s+\()(.*?)(\);)", re.S)
    found = instance.search(text)
    if not found or ".SI(" not in found.group(2):
        sys.exit(f"{netlist_path}: no instance {victim} with a scan input")
    ports = re.sub(r"\.SI\([^)]*\)", ".SI()", found.group(2))
    text = text[:found.start(2)] + ports + text[found.end(2):]

    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"chain {chain}: scan input of {victim} left open")


if __name__ == "__main__":
    main()
