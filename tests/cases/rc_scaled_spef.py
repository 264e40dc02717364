#!/usr/bin/env python3
"""Copy of an extracted SPEF with wire resistance and capacitance scaled by one factor.

usage: rc_scaled_spef.py INPUT OUTPUT FACTOR [PIN]
With PIN (for example u_chan3:phy_clk) only the nets that connect that pin are scaled.
"""
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
pin = sys.argv[4] if len(sys.argv) > 4 else None


def scaled_block(block):
    section = None
    result = []
    count = 0
    for line in block:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET":
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            count += 1
        result.append(line)
    return result, count


def connects(block, names):
    instance, _, terminal = pin.rpartition(":")
    wanted = {pin, f"{names.get(instance, instance)}:{terminal}"}
    return any(line.split()[1] in wanted for line in block if line.startswith(("*P ", "*I ")))


scaled = 0
block = None
names = {}
with open(source) as lines, open(target, "w") as output:
    for line in lines:
        fields = line.split()
        if block is None and len(fields) == 2 and fields[0][1:].isdigit() and fields[0].startswith("*"):
            names[fields[1]] = fields[0]
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if block is None:
            output.write(line)
            continue
        block.append(line)
        if line.startswith("*END"):
            if pin is None or connects(block, names):
                block, count = scaled_block(block)
                scaled += count
            output.writelines(block)
            block = None
if scaled == 0:
    sys.exit(f"no resistance or capacitance found to scale in {source}")
print(f"{scaled} values scaled by {factor} into {target}")
