#!/usr/bin/env python3
"""Copy a top netlist with one partition instance taken from a changed copy of the partition."""
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_cut_instance.py TOP_NETLIST BLOCK_NETLIST INSTANCE TOP_OUTPUT BLOCK_OUTPUT")
    top_path, block_path, instance, top_output, block_output = sys.argv[1:]

    # the changed partition under a module name of its own
    with open(block_path) as handle:
        block = handle.read()
    header = re.search(r"^module\s+(\w+)\s*\(", block, re.M)
    if not header:
        sys.exit(f"{block_path}: no module")
    module = header.group(1)
    renamed = f"{module}_cut"
    block = block[:header.start(1)] + renamed + block[header.end(1):]

    # only the one instance takes it
    with open(top_path) as handle:
        top = handle.read()
    pattern = re.compile(r"^(\s*)" + re.escape(module) + r"(\s+\\?" + re.escape(instance) + r"\s*\()", re.M)
    top, count = pattern.subn(lambda found: found.group(1) + renamed + found.group(2), top)
    if count != 1:
        sys.exit(f"{top_path}: {count} instances {instance} of {module}, expected one")

    with open(block_output, "w") as handle:
        handle.write(block)
    with open(top_output, "w") as handle:
        handle.write(top)
    print(f"{instance}: now an instance of {renamed}")


if __name__ == "__main__":
    main()
