#!/usr/bin/env python3
"""Copy of an extracted SPEF with every wire resistance and capacitance scaled by one factor.

usage: rc_scaled_spef.py INPUT OUTPUT FACTOR
"""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        output.write(line)
if scaled == 0:
    sys.exit(f"no resistance or capacitance found in {source}")
print(f"{scaled} values scaled by {factor} into {target}")
