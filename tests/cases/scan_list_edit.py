#!/usr/bin/env python3
"""Copy a chain list with the first flop of chain 0 listed twice, or renamed to a flop that no netlist holds."""
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in ("twice", "renamed"):
        sys.exit("usage: scan_list_edit.py CHAIN_FILE twice|renamed OUTPUT")
    chain_path, mode, output_path = sys.argv[1:]

    with open(chain_path) as handle:
        lines = handle.readlines()
    headers = [index for index, line in enumerate(lines) if line.startswith("chain ")]
    if len(headers) < 2 or not lines[headers[0]].startswith("chain 0 "):
        sys.exit(f"{chain_path}: expected chain 0 first and a second chain")
    first = next((index for index in range(headers[0] + 1, headers[1]) if " SDF" in lines[index]), None)
    if first is None:
        sys.exit(f"{chain_path}: chain 0 has no scan flop")
    name, cell = lines[first].split()

    if mode == "twice":
        # the same flop again at the end of chain 1
        words = lines[headers[1]].split()
        lines[headers[1]] = f"chain {words[1]} length {int(words[3]) + 1} inversions {int(words[5]) + 1}\n"
        end = headers[2] if len(headers) > 2 else len(lines)
        lines.insert(end, lines[first])
    else:
        name = f"{name}_renamed"
        lines[first] = f"  {name} {cell}\n"

    with open(output_path, "w") as handle:
        handle.writelines(lines)
    print(name.replace("\\", ""))


if __name__ == "__main__":
    main()
