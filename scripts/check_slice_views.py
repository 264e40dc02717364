#!/usr/bin/env python3
"""Check the slice LEF and Liberty views against each other and the partition's south ports."""

import argparse
import pathlib
import re
import sys

CELLS = ["slice_dq", "slice_strobe", "slice_ca"]
SOUTH_PORT = re.compile(r"^(rx[01]_|tx[01]_|ca_|dly_|rclk[01]$)")

# The chip, not the partition, wires each slice's phy_clk and the lane's read
# clock that loops back into every slice of the lane.
CHIP_ONLY = {"phy_clk", "rclk"}


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_partition_ports(path):
    text = re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+drumfish_chan\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"{path}: no port list of drumfish_chan")
    ports = {}
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", item)
        if not match:
            raise ValueError(f"{path}: port declaration not understood: {item!r}")
        direction, msb, lsb, name = match.groups()
        bits = expand(name, int(msb), int(lsb)) if msb is not None else [name]
        for bit in bits:
            ports[bit] = direction
    return ports


def read_lef(path):
    macros = {}
    macro = pin = None
    in_obs = False
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if key == "MACRO":
            macro = {"size": None, "pins": {}, "order": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            macro["order"].append(words[1])
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif key == "USE" and pin is not None:
            pin["use"] = words[1].upper()
        elif key == "LAYER" and pin is not None and not in_obs:
            pin["layer"] = words[1]
        elif key == "RECT" and pin is not None and not in_obs:
            pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key in ("CLASS", "FOREIGN", "ORIGIN", "PORT", "END", "VERSION", "BUSBITCHARS",
                     "DIVIDERCHAR", "SYMMETRY", "LAYER", "RECT"):
            continue
        else:
            raise ValueError(f"{path}:{number}: LEF statement not understood: {line}")
    return macros


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value
                continue
            if tokens[position] != "(":
                raise ValueError(f"Liberty: unexpected {tokens[position]!r} after {name!r}")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                node["groups"].append(group(name, values))
            elif tokens[position] == ";":
                position += 1
                node["attrs"][name] = values
            else:
                node["attrs"][name] = values
        if kind != "file":
            raise ValueError("Liberty: unbalanced braces")
        return node

    top = group("file", [])
    libraries = [node for node in top["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise ValueError("Liberty: expected one library group")
    return libraries[0]


def read_liberty(path):
    library = parse_liberty(pathlib.Path(path).read_text())
    bus_types = {}
    for node in library["groups"]:
        if node["kind"] == "type":
            attrs = node["attrs"]
            bus_types[node["args"][0]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))

    cells = {}
    for cell in (node for node in library["groups"] if node["kind"] == "cell"):
        pins = {}
        for node in cell["groups"]:
            if node["kind"] not in ("pin", "bus"):
                continue
            name = node["args"][0]
            if node["kind"] == "bus":
                msb, lsb = bus_types[node["attrs"]["bus_type"]]
                bits = expand(name, msb, lsb)
            else:
                bits = [name]
            arcs = [(arc["attrs"].get("related_pin"), arc["attrs"].get("timing_type"))
                    for arc in node["groups"] if arc["kind"] == "timing"]
            for bit in bits:
                pins[bit] = {
                    "direction": node["attrs"].get("direction"),
                    "clock": node["attrs"].get("clock") == "true",
                    "arcs": arcs,
                }
        cells[cell["args"][0]] = pins
    return cells


def channel_row():
    """Yield each slice of a channel west to east, with the partition port of each of its pins."""
    for lane in (0, 1):
        dq_row = []
        for dq in range(9):
            pins = {"rclk": f"rclk{lane}"}
            for beat in range(8):
                if dq < 8:
                    pins[f"rx[{beat}]"] = f"rx{lane}_dq[{8 * beat + dq}]"
                    pins[f"tx[{beat}]"] = f"tx{lane}_dq[{8 * beat + dq}]"
                else:
                    pins[f"rx[{beat}]"] = f"rx{lane}_dmi[{beat}]"
                    pins[f"tx[{beat}]"] = f"tx{lane}_dmi[{beat}]"
            for bit in range(10):
                pins[f"dly_rd[{bit}]"] = f"dly_rd{lane}[{10 * dq + bit}]"
                pins[f"dly_wr[{bit}]"] = f"dly_wr{lane}[{10 * dq + bit}]"
            name = f"dq{8 * lane + dq}" if dq < 8 else f"dmi{lane}"
            dq_row.append((name, "slice_dq", pins))

        strobe = {"rclk_out": f"rclk{lane}", "rclk": f"rclk{lane}", "rx_valid": f"rx{lane}_valid"}
        for group in ("oe", "wck", "rden"):
            for beat in range(8):
                strobe[f"tx_{group}[{beat}]"] = f"tx{lane}_{group}[{beat}]"
        for bit in range(50):
            strobe[f"dly_dqs[{bit}]"] = f"dly_dqs{lane}[{bit}]"

        yield from dq_row
        yield f"strobe{lane}", "slice_strobe", strobe

        if lane == 0:
            ca = {}
            for name, width in (("ca_ca", 14), ("ca_cs", 4), ("dly_ca", 100), ("dly_upd", 3)):
                for bit in range(width):
                    ca[f"{name}[{bit}]"] = f"{name}[{bit}]"
            ca["ca_ck_en"] = "ca_ck_en"
            ca["ca_reset_n"] = "ca_reset_n"
            yield "ca", "slice_ca", ca


def check_views(lef, lib, errors):
    for cell in CELLS:
        if cell not in lef:
            errors.append(f"{cell}: no LEF macro")
            continue
        if cell not in lib:
            errors.append(f"{cell}: no Liberty cell")
            continue
        macro, pins = lef[cell], lib[cell]
        width, height = macro["size"]

        for name in sorted(set(macro["pins"]) - set(pins)):
            errors.append(f"{cell}: {name} is in the LEF only")
        for name in sorted(set(pins) - set(macro["pins"])):
            errors.append(f"{cell}: {name} is in the Liberty only")

        previous_x = None
        for name in macro["order"]:
            pin = macro["pins"][name]
            if name in pins and pin["direction"] != pins[name]["direction"]:
                errors.append(f"{cell}: {name} is {pin['direction']} in the LEF, "
                              f"{pins[name]['direction']} in the Liberty")
            if name in pins and (pin["use"] == "CLOCK") != (pins[name]["clock"] or name == "rclk_out"):
                errors.append(f"{cell}: {name} is a clock in one view only")
            if not pin["rects"]:
                errors.append(f"{cell}: {name} has no shape")
                continue
            x1, y1, x2, y2 = pin["rects"][0]
            if abs(y2 - height) > 1e-6 or x1 < 0 or x2 > width:
                errors.append(f"{cell}: {name} does not face north inside the outline")
            if previous_x is not None and x1 <= previous_x:
                errors.append(f"{cell}: {name} is not east of the pin before it")
            previous_x = x2

        for name, pin in pins.items():
            arcs = set(pin["arcs"])
            if pin["direction"] == "input" and not pin["clock"]:
                for needed in (("phy_clk", "setup_rising"), ("phy_clk", "hold_rising")):
                    if needed not in arcs:
                        errors.append(f"{cell}: {name} has no {needed[1]} against {needed[0]}")
            if pin["direction"] == "output" and name != "rclk_out" and ("rclk", "rising_edge") not in arcs:
                errors.append(f"{cell}: {name} has no clock-to-output from rclk")


def check_partition(lef, ports, errors):
    south = {name: direction for name, direction in ports.items() if SOUTH_PORT.match(name)}
    driven = {}
    count = 0
    for instance, cell, pin_map in channel_row():
        count += 1
        macro = lef.get(cell)
        if macro is None:
            continue
        for name, pin in macro["pins"].items():
            if name not in pin_map:
                if name != "phy_clk":
                    errors.append(f"{instance}: {cell} pin {name} meets no partition port")
                continue
            port = pin_map[name]
            if port not in south:
                errors.append(f"{instance}: {name} maps to {port}, which the partition lacks")
                continue
            if name in CHIP_ONLY:
                continue
            expected = "output" if south[port] == "input" else "input"
            if pin["direction"] != expected:
                errors.append(f"{instance}: {name} is {pin['direction']} but partition port {port} "
                              f"is {south[port]}")
            if port in driven:
                errors.append(f"{port} meets both {driven[port]} and {instance}/{name}")
            driven[port] = f"{instance}/{name}"
        for name in sorted(set(pin_map) - set(macro["pins"])):
            errors.append(f"{instance}: {cell} has no pin {name}")

    for port in sorted(set(south) - set(driven)):
        errors.append(f"partition port {port} meets no slice pin")
    return len(south), count


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default=str(root / "views"), help="folder with the slice views")
    parser.add_argument("--rtl", default=str(root / "rtl/chan/drumfish_chan.sv"), help="partition top")
    parser.add_argument("--replace", action="append", default=[],
                        help="a view file that stands in for the one of the same name")
    args = parser.parse_args()

    files = {}
    for cell in CELLS:
        for suffix in (".lef", ".lib"):
            files[cell + suffix] = pathlib.Path(args.views) / (cell + suffix)
    for path in args.replace:
        name = pathlib.Path(path).name
        if name not in files:
            print(f"check_slice_views: {path} replaces no view", file=sys.stderr)
            return 2
        files[name] = pathlib.Path(path)

    errors = []
    try:
        lef, lib = {}, {}
        for cell in CELLS:
            lef.update(read_lef(files[cell + ".lef"]))
            lib.update(read_liberty(files[cell + ".lib"]))
        ports = read_partition_ports(args.rtl)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_slice_views: FAIL: cannot read the inputs: {error}")
        return 1

    check_views(lef, lib, errors)
    south_count, slice_count = check_partition(lef, ports, errors)

    for error in errors:
        print(f"check_slice_views: {error}")
    if errors:
        print(f"check_slice_views: FAIL: {len(errors)} errors")
        return 1
    print(f"check_slice_views: PASS: {south_count} south port bits on {slice_count} slices")
    return 0


if __name__ == "__main__":
    sys.exit(main())
