#!/usr/bin/env python3
"""Shift cycles and inversions of each scan chain, as plusargs of the shift harness."""
import re
import sys

# A flop takes one shift cycle and a lock-up latch none. Every ASAP7 scan flop drives QN
# only, so each flop inverts the bit it passes on.
FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(L|R|SL)$")
SCAN_INSTANCE = re.compile(r"^\s*(SDF[HL]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
BLOCK = "drumfish_chan"


def plain(name):
    return name.replace("\\", "").strip()


def read_chain_file(path):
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
                                   "flops": [], "latches": 0}
            elif current is not None and len(words) == 2 and FLOP.match(words[1]):
                chains[current]["flops"].append(plain(words[0]))
            elif current is not None and len(words) == 2 and LATCH.match(words[1]):
                chains[current]["latches"] += 1
            else:
                sys.exit(f"{path}:{number}: not a chain header or a scan flop or lock-up latch: {line.strip()}")

    for chain, record in sorted(chains.items()):
        flops = len(record["flops"])
        if flops + record["latches"] != record["length"] or flops != record["inversions"]:
            sys.exit(f"{path}: chain {chain} lists {flops} flops and {record['latches']} latches, "
                     f"but its header gives length {record['length']} and {record['inversions']} inversions")
        if flops == 0:
            sys.exit(f"{path}: chain {chain} has no flops")
    return chains


def netlist_flops(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    return [plain(found.group(2)) for found in SCAN_INSTANCE.finditer(body)]


# Every scan flop of the netlist must stand on exactly one chain of the list, and the list may
# name no other flop. A flop on no chain is never shifted, so the harness alone can't see it.
def count_flops(module, flops, netlist_path, chains, chain_path):
    listed = {}
    for chain, record in sorted(chains.items()):
        for name in record["flops"]:
            listed.setdefault(name, []).append(chain)

    faults = []
    held = set(flops)
    for name in flops:
        if name not in listed:
            faults.append(f"SCAN FAIL {module} flop {name} is on no chain of {chain_path}")
    for name, on in listed.items():
        if name not in held:
            faults.append(f"SCAN FAIL {module} flop {name} of {chain_path} is not in {netlist_path}")
        if len(on) > 1:
            faults.append(f"SCAN FAIL {module} flop {name} is listed {len(on)} times, "
                          f"on chains {' '.join(str(chain) for chain in on)}")
    if faults:
        faults.append(f"SCAN FAIL {module}: {len(flops)} scan flops in {netlist_path}, "
                      f"{sum(len(on) for on in listed.values())} on the chains of {chain_path}")
    return faults


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chain_args.py CHAIN_FILE CHAIN_COUNT NETLIST")
    path, expected_chains, netlist_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]

    chains = read_chain_file(path)
    if sorted(chains) != list(range(expected_chains)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {expected_chains - 1}")

    flops = netlist_flops(netlist_path, BLOCK)
    faults = count_flops(BLOCK, flops, netlist_path, chains, path)
    if faults:
        sys.exit("\n".join(faults))
    print(f"SCAN COUNT {BLOCK}: {len(flops)} scan flops, each on one chain", file=sys.stderr)

    arguments = []
    for chain, record in sorted(chains.items()):
        arguments.append(f"+chain{chain}_cycles={len(record['flops'])}")
        arguments.append(f"+chain{chain}_inversions={len(record['flops'])}")
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
