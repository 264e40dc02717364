#!/usr/bin/env python3
"""Copy a netlist with the gate before one flop's data pin given another function."""
import re
import sys

# the swap keeps the pin names and the drive strength
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2",
         "AND3": "OR3", "OR3": "AND3", "AND4": "OR4", "OR4": "AND4", "AND5": "OR5", "OR5": "AND5"}
OUTPUT_PINS = ("Y", "CON", "SN")


def instances(text):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for found in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(3)))
        yield found, found.group(1), found.group(2).lstrip("\\"), pins


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_bad_gate.py NETLIST FLOP OUTPUT")
    netlist_path, flop, output_path = sys.argv[1:]
    with open(netlist_path) as handle:
        text = handle.read()

    found = {name: (match, cell, pins) for match, cell, name, pins in instances(text)}
    if flop not in found or "D" not in found[flop][2]:
        sys.exit(f"{netlist_path}: no flop {flop} with a data pin")
    data_net = found[flop][2]["D"]

    drivers = [(name, match, cell) for name, (match, cell, pins) in found.items()
               if any(pins.get(pin) == data_net for pin in OUTPUT_PINS)]
    if len(drivers) != 1:
        sys.exit(f"{netlist_path}: {len(drivers)} drivers of {data_net}, expected one")
    name, match, cell = drivers[0]
    function = cell.split("x", 1)[0]
    if function not in SWAPS:
        sys.exit(f"{netlist_path}: the driver {name} of {flop} is a {cell}, which has no swap")
    new_cell = SWAPS[function] + cell[len(function):]

    text = text[:match.start(1)] + new_cell + text[match.end(1):]
    with open(output_path, "w") as handle:
        handle.write(text)
    print(f"{name} before {flop}: {cell} made {new_cell}")


if __name__ == "__main__":
    main()
