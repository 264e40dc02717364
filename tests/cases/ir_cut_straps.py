#!/usr/bin/env python3
"""Copy of a routed DEF without the supply straps of one layer over one instance, and the vias onto them.

usage: ir_cut_straps.py INPUT OUTPUT INSTANCE LAYER LEF
A vertical strap is left out when its centre line lies within the instance's width, which the LEF of its
master gives. The script fails unless it leaves out straps of both supply nets.
"""
import re
import sys
from pathlib import Path

source, target, instance, layer, lef = sys.argv[1:6]
text = Path(source).read_text()

placed = re.search(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not placed:
    sys.exit(f"{instance} is not placed in {source}")
master, origin_x, origin_y = placed.group(1), int(placed.group(2)), int(placed.group(3))
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
size = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY", Path(lef).read_text(), re.S)
if not size:
    sys.exit(f"no SIZE of {master} in {lef}")
east = origin_x + round(float(size.group(1)) * units)

vias_section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
onto = {match.group(1) for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", vias_section, re.M | re.S)
        if re.search(rf"\b{layer}\b", match.group(2))}

start = text.index("\nSPECIALNETS ")
end = text.index("\nEND SPECIALNETS")
lines = text[start:end].split("\n")
wire = re.compile(rf"^(\s*)(NEW|\+ ROUTED) {layer} \d+ .*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
via = re.compile(r"^(\s*)(NEW|\+ ROUTED) \S+ \d+ .*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
removed = {}
net = None
kept = []
for line in lines:
    head = re.match(r"^\s*-\s+(\S+)", line)
    if head:
        net = head.group(1)
    drop = False
    match = wire.match(line)
    if match and match.group(5) in (match.group(3), "*") and origin_x <= int(match.group(3)) <= east:
        drop = True
    match = via.match(line)
    if match and match.group(5).rstrip(";") in onto and origin_x <= int(match.group(3)) <= east:
        drop = True
    if not drop:
        kept.append(line)
        continue
    removed[net] = removed.get(net, 0) + 1
    if "+ ROUTED" in line:
        sys.exit("the first wire of a net would go; this case does not handle it")
    if line.rstrip().endswith(";"):
        kept.append("      ;")

if len(removed) < 2:
    sys.exit(f"no {layer} strap over {instance} on every supply net: {removed}")
Path(target).write_text(text[:start] + "\n".join(kept) + text[end:])
print(", ".join(f"{net}: {count} {layer} wires and vias left out over {instance}" for net, count in sorted(removed.items())))
