#!/usr/bin/env python3
"""Shift cycles and inversions of each scan chain of the top, as plusargs of the shift harness."""
import re
import sys

from scan_chain_args import BLOCK, FLOP, LATCH, count_flops, netlist_flops, plain, read_chain_file

BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    top = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not top:
        sys.exit(f"{path}: no module")
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not width:
        sys.exit(f"{path}: no scan_in bus")
    body = text[text.index(");", top.end()) + 2:]

    instances = {}
    loads = {}
    for statement in body.split(";"):
        statement = statement.strip()
        assign = re.fullmatch(r"assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")", statement)
        if assign:
            loads.setdefault(plain(assign.group(2)), []).append(("assign", plain(assign.group(1)), ""))
            continue
        found = re.fullmatch(r"(\w+)\s+(" + NAME + r")\s*\((.*)\)", statement, re.S)
        if not found or found.group(1) in ("input", "output", "inout", "wire", "endmodule"):
            continue
        cell, name, connections = found.group(1), plain(found.group(2)), found.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            bits = [plain(bit) for bit in split_bits(pin.group(2))]
            if cell == BLOCK and pin.group(1) in ("scan_in", "scan_out"):
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif len(bits) == 1:
                pins[pin.group(1)] = bits[0]
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI", "D") or pin.startswith("scan_in["):
                loads.setdefault(net, []).append((cell, name, pin))
    return int(width.group(1)) + 1, top.group(1), instances, loads


def next_stage(net, loads, instances, chain):
    """The one scan element behind a tree of buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append((("port", net, ""), inversions))
        for cell, name, pin in loads.get(net, []):
            if cell == "assign":
                pending.append((name, inversions))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((instances[name][1]["Y"], inversions))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((instances[name][1]["Y"], inversions + 1))
            elif (pin == "SI" and FLOP.match(cell)) or (pin == "D" and LATCH.match(cell)) or \
                    (cell == BLOCK and pin.startswith("scan_in[")):
                found.append(((cell, name, pin), inversions))
    if len(found) != 1:
        listed = ", ".join(f"{stage[1]}.{stage[2]}" for stage, _ in found) or "nothing"
        sys.exit(f"chain {chain}: net {net} reaches {listed}, expected one scan element")
    return found[0]


def trace(chain, instances, loads, partition_chains):
    record = {"cycles": 0, "inversions": 0, "flops": [], "blocks": []}
    net = f"scan_in[{chain}]"
    for _ in range(100000):
        (cell, name, pin), inversions = next_stage(net, loads, instances, chain)
        record["inversions"] += inversions
        if cell == "port":
            return record
        if cell == BLOCK:
            index = int(pin[pin.index("[") + 1:-1])
            if index not in partition_chains:
                sys.exit(f"chain {chain}: {name} has no chain {index} in the partition's chain file")
            flops = len(partition_chains[index]["flops"])
            record["cycles"] += flops
            record["inversions"] += flops
            record["blocks"].append((name, index))
            net = instances[name][1][f"scan_out[{index}]"]
        elif FLOP.match(cell):
            record["cycles"] += 1
            record["inversions"] += 1
            record["flops"].append(name)
            net = instances[name][1]["QN"]
        else:
            net = instances[name][1]["Q"]
    sys.exit(f"chain {chain}: no end found")


# A chain that enters a partition takes that partition chain's flops from the partition's chain file.
# A chain of the top's own must hold exactly the flops of the top's chain file, in their order.
def main():
    if len(sys.argv) != 5:
        sys.exit("usage: scan_top_args.py TOP_NETLIST TOP_CHAIN_FILE PARTITION_CHAIN_FILE PARTITION_NETLIST")
    netlist_path, top_path, partition_path, partition_netlist_path = sys.argv[1:]
    top_chains = read_chain_file(top_path)
    partition_chains = read_chain_file(partition_path)
    count, module, instances, loads = read_netlist(netlist_path)
    per_block = len(partition_chains)

    # scan flops of the top and of the partition netlist that every instance takes
    top_flops = netlist_flops(netlist_path, module)
    partition_flops = netlist_flops(partition_netlist_path, BLOCK)
    faults = count_flops(module, top_flops, netlist_path, top_chains, top_path)
    faults += count_flops(BLOCK, partition_flops, partition_netlist_path, partition_chains, partition_path)
    if faults:
        sys.exit("\n".join(faults))
    copies = sum(1 for cell, _ in instances.values() if cell == BLOCK)
    print(f"SCAN COUNT {module}: {len(top_flops)} scan flops of its own and {len(partition_flops)} in each of "
          f"{copies} instances of {BLOCK}, each on one chain", file=sys.stderr)

    arguments = []
    blocks = {}
    for chain in range(count):
        record = trace(chain, instances, loads, partition_chains)
        if chain in top_chains:
            if record["blocks"] or record["flops"] != top_chains[chain]["flops"]:
                sys.exit(f"chain {chain}: the netlist holds {len(record['flops'])} flops and "
                         f"{len(record['blocks'])} partition chains, not the {len(top_chains[chain]['flops'])} "
                         f"flops of {top_path} in their order")
        else:
            # chains 4N to 4N+3 are the four chains of one partition, in order
            if len(record["blocks"]) != 1 or record["blocks"][0][1] != chain % per_block:
                sys.exit(f"chain {chain}: passes {record['blocks']}, expected partition chain {chain % per_block}")
            blocks.setdefault(chain // per_block, set()).add(record["blocks"][0][0])
        arguments.append(f"+chain{chain}_cycles={record['cycles']}")
        arguments.append(f"+chain{chain}_inversions={record['inversions']}")

    names = [next(iter(names)) for names in blocks.values() if len(names) == 1]
    if len(names) != len(blocks) or len(set(names)) != len(names):
        sys.exit(f"partition chains are not grouped by instance: {blocks}")
    if sorted(top_chains) != list(range(len(blocks) * per_block, count)):
        sys.exit(f"{top_path}: chains {sorted(top_chains)}, expected the ones above {len(blocks) * per_block - 1}")
    print(" ".join(arguments))


if __name__ == "__main__":
    main()
