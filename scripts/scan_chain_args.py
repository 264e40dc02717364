#!/usr/bin/env python3
"""Shift cycles and inversions of each scan chain, as plusargs of the shift harness."""
import re
import sys

# A flop takes one shift cycle and a lock-up latch none. Every ASAP7 scan flop drives QN
# only, so each flop inverts the bit it passes on.
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain_args.py CHAIN_FILE CHAIN_COUNT")
    path, expected_chains = sys.argv[1], int(sys.argv[2])

    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            header = re.fullmatch(r"chain (\d+) length (\d+) inversions (\d+)", " ".join(words))
            if header:
                current = int(header.group(1))
                chains[current] = {"length": int(header.group(2)), "inversions": int(header.group(3)),
                                   "flops": 0, "latches": 0}
            elif current is not None and len(words) == 2 and FLOP.match(words[1]):
                chains[current]["flops"] += 1
            elif current is not None and len(words) == 2 and LATCH.match(words[1]):
                chains[current]["latches"] += 1
            else:
                sys.exit(f"{path}:{number}: not a chain header or a scan flop or lock-up latch: {line.strip()}")

    if sorted(chains) != list(range(expected_chains)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {expected_chains - 1}")

    arguments = []
    for chain, record in sorted(chains.items()):
        elements = record["flops"] + record["latches"]
        if elements != record["length"] or record["flops"] != record["inversions"]:
            sys.exit(f"{path}: chain {chain} lists {record['flops']} flops and {record['latches']} latches, "
                     f"but its header gives length {record['length']} and {record['inversions']} inversions")
        if record["flops"] == 0:
            sys.exit(f"{path}: chain {chain} has no flops")
        arguments.append(f"+chain{chain}_cycles={record['flops']}")
        arguments.append(f"+chain{chain}_inversions={record['flops']}")
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
