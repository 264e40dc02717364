#!/usr/bin/env python3
"""Fit the per-layer wire resistance and capacitance of the estimates to the extraction of a routed layout.

Each routed signal net gives one equation for capacitance and one for resistance: its extracted total, less
what the estimate puts on vias and other layers, against its global-route length on each layer. Both are solved
by non-negative least squares, capacitance weighted by the drive resistance of the net's driver. The same
fit against the drawn lengths is printed beside it. Exits 1 when the fit is unsound and 2 when an input
cannot be read.
"""
import argparse
import hashlib
import itertools
import json
import re
import sys

import numpy

FIT_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
WRITTEN_LAYERS = ("M2", "M3", "M4", "M5", "M6")
MIN_LAYER_LENGTH_UM = 1000.0
MIN_NETS = 1000


class InputError(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def kit_figures(path):
    layers, vias = {}, {}
    for line in read(path).splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2))
    for layer in WRITTEN_LAYERS:
        if layer not in layers:
            raise InputError(f"{path} has no figures for {layer}")
    return layers, vias


def lef_vias(path):
    """Cut layer and number of cuts of each fixed via of the technology LEF."""
    vias = {}
    name = None
    layer = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name, layer = words[1], None
            vias[name] = [None, 0]
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
            if re.fullmatch(r"V\d", layer):
                vias[name][0] = layer
        elif name and words[0] == "RECT" and layer and re.fullmatch(r"V\d", layer):
            vias[name][1] += 1
    return {key: tuple(value) for key, value in vias.items() if value[0] and value[1]}


def parse_def(path, vias):
    """Routed length per layer (um) and cuts per cut layer of every regular net."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for entry in re.split(r"\n\s*- ", block.group(1) if block else ""):
        words = entry.split()
        if not words:
            continue
        rule = re.search(r"\+ LAYERS \S+ (V\d) \S+", entry)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
        cuts = re.findall(r"RECT (V\d) ", entry)
        if rule:
            count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[words[0]] = (rule.group(1), count)
        elif cuts:
            vias[words[0]] = (cuts[0], len(cuts))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no NETS section")
    nets = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        name = plain(words[1])
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        lengths = dict.fromkeys(FIT_LAYERS, 0.0)
        cuts = {}
        layer = point = None
        after_via = False
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer, point, after_via = words[index + 1], None, False
                if layer not in lengths:
                    raise InputError(f"{path}: net {name} has a wire on {layer}")
                index += 2
            elif word == "+":
                layer = None
                index += 1
            elif layer is None:
                index += 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "(":
                if after_via:
                    raise InputError(f"{path}: net {name} continues a wire after a via")
                end = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                x = point[0] if x == "*" else float(x)
                y = point[1] if y == "*" else float(y)
                if point is not None:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / scale
                point = (x, y)
                index = end + 1
            elif word in vias:
                cut, count = vias[word]
                cuts[cut] = cuts.get(cut, 0.0) + 1.0 / count
                after_via = True
                index += 1
            else:
                raise InputError(f"{path}: net {name}: unknown via or keyword {word}")
        nets[name] = {"use": use, "ndr": "NONDEFAULTRULE" in words, "lengths": lengths, "cuts": cuts}
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def parse_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    names = {}
    capacitance = {}
    resistance = {}
    capacitance_scale = resistance_scale = None
    section = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                capacitance_scale = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif head == "*R_UNIT":
                resistance_scale = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = None
                key = words[1]
                net = plain(names.get(key, key))
                capacitance[net] = float(words[2]) * capacitance_scale
                resistance[net] = 0.0
            elif head == "*RES":
                section = "res"
            elif head in ("*CAP", "*CONN", "*END", "*PORTS"):
                section = None
            elif section == "map" and head.startswith("*"):
                names[head] = words[1]
            elif section == "res":
                resistance[net] += float(words[3]) * resistance_scale
    if capacitance_scale is None or resistance_scale is None or not capacitance:
        raise InputError(f"{path}: no units or no nets")
    return capacitance, resistance


def nonnegative_least_squares(matrix, vector):
    """Exact for a few unknowns: the best unconstrained solution over every subset of free columns."""
    best = (numpy.inf, numpy.zeros(matrix.shape[1]))
    for size in range(matrix.shape[1], 0, -1):
        for columns in itertools.combinations(range(matrix.shape[1]), size):
            solution, *_ = numpy.linalg.lstsq(matrix[:, columns], vector, rcond=None)
            if (solution < 0).any():
                continue
            full = numpy.zeros(matrix.shape[1])
            full[list(columns)] = solution
            residual = float(numpy.sum((matrix @ full - vector) ** 2))
            if residual < best[0]:
                best = (residual, full)
    return best[1]


def global_route_lengths(prefix, rest):
    """Length per fitted layer (um) of every net as the global-route estimate counts it.

    Each layer's estimate was made with that layer at 1 fF/um and the others at zero, so its
    capacitance less the rest is the length.
    """
    lengths = {name: [0.0] * len(FIT_LAYERS) for name in rest}
    for index, layer in enumerate(FIT_LAYERS):
        if layer not in WRITTEN_LAYERS:
            continue
        path = f"{prefix}.{layer}.spef"
        capacitance, _ = parse_spef(path)
        if capacitance.keys() != rest.keys():
            raise InputError(f"{path} has other nets than {prefix}.rest.spef")
        for name, value in capacitance.items():
            lengths[name][index] = max(value - rest[name], 0.0)
    return lengths


def layout_digest(layout, report):
    try:
        inputs = json.loads(read(report))["inputs"]
    except (ValueError, KeyError) as error:
        raise InputError(f"{report}: no inputs ({error})")
    layouts = [name for name in inputs if name.endswith(".def")]
    if len(layouts) != 1:
        raise InputError(f"{report} names {len(layouts)} layouts, not one")
    with open(layout, "rb") as file:
        if hashlib.sha256(file.read()).hexdigest() != inputs[layouts[0]]:
            raise InputError(f"{layout} is not the layout that the sign-off run extracted")


def fit(rows, targets, weight=None):
    # Residuals grow with a net's length, so by default each equation is weighted by one over its
    # square root.
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    if weight is None:
        weight = 1.0 / numpy.sqrt(matrix.sum(axis=1))
    return nonnegative_least_squares(matrix * weight[:, None], vector * weight)


def drive_resistance(path):
    resistance = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}: unparsed line: {line}")
        resistance[plain(words[0])] = float(words[1])
    return resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that layout")
    parser.add_argument("--signoff-report", help="report of the sign-off run that made the extraction")
    parser.add_argument("--global-route", required=True,
                        help="prefix of the global-route estimates, one for each fitted layer and the rest")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kit-rc", required=True, help="the kit's setRC.tcl, for via resistance and comparison")
    parser.add_argument("--run", required=True, help="name of the run that made the layout and extraction")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.signoff_report:
            layout_digest(arguments.layout, arguments.signoff_report)
        kit_layers, kit_vias = kit_figures(arguments.kit_rc)
        nets = parse_def(arguments.layout, lef_vias(arguments.tech_lef))
        capacitance, resistance = parse_spef(arguments.spef)
        rest_capacitance, rest_resistance = parse_spef(arguments.global_route + ".rest.spef")
        routes = global_route_lengths(arguments.global_route, rest_capacitance)
        drivers = drive_resistance(arguments.global_route + ".drivers")
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FIT ERROR: {error}")
        return 2

    # routed nets of each kind, with their extraction and global route
    groups = {"signal": [], "clock": []}
    for name, net in nets.items():
        if sum(net["lengths"].values()) <= 0:
            continue
        for table, source in ((capacitance, arguments.spef),
                              (rest_capacitance, arguments.global_route + ".rest.spef"),
                              (drivers, arguments.global_route + ".drivers")):
            if name not in table:
                print(f"FIT ERROR: routed net {name} is not in {source}")
                return 2
        if net["use"] == "CLOCK":
            groups["clock"].append(name)
        elif net["use"] == "SIGNAL" and not net["ndr"]:
            groups["signal"].append(name)
    # A net within one routing cell has no global-route length, and its estimate is the rest alone.
    signal = [name for name in groups["signal"] if sum(routes[name]) > 0]
    if len(signal) < MIN_NETS:
        print(f"FIT FAIL: only {len(signal)} routed signal nets with a global route")
        return 1

    def via_resistance(name):
        total = 0.0
        for cut, count in nets[name]["cuts"].items():
            if cut not in kit_vias:
                raise KeyError(f"no via resistance for {cut}")
            total += count * kit_vias[cut]
        return total

    try:
        drawn_wire_resistance = {name: resistance[name] - via_resistance(name)
                                 for name in groups["signal"] + groups["clock"]}
    except KeyError as error:
        print(f"FIT ERROR: {error}")
        return 2

    # fits against the global route, which are written, and against the drawn wires
    # A stage's delay moves by about its driver's resistance times the error in its load, so the
    # capacitance fit weighs each net by that resistance. Nets of tie cells drop out.
    driver_weight = numpy.array([drivers[name] for name in signal])
    global_rows = numpy.array([routes[name] for name in signal])
    fitted_c = fit(global_rows, [capacitance[name] - rest_capacitance[name] for name in signal], driver_weight)
    fitted_r = fit(global_rows, [resistance[name] - rest_resistance[name] for name in signal])
    drawn_rows = numpy.array([[nets[name]["lengths"][layer] for layer in FIT_LAYERS] for name in signal])
    drawn_c = fit(drawn_rows, [capacitance[name] for name in signal], driver_weight)
    drawn_r = fit(drawn_rows, [drawn_wire_resistance[name] for name in signal])

    global_length = global_rows.sum(axis=0)
    drawn_length = drawn_rows.sum(axis=0)
    failures = []
    for index, layer in enumerate(FIT_LAYERS):
        if layer not in WRITTEN_LAYERS:
            continue
        if global_length[index] < MIN_LAYER_LENGTH_UM:
            failures.append(f"{layer} has only {global_length[index]:.0f} um of global route")
        elif fitted_c[index] <= 0 or fitted_r[index] <= 0:
            failures.append(f"{layer} fitted to zero")

    # wire figures for the estimates before global route: extraction per drawn length of each kind
    wire = {}
    for kind, names in groups.items():
        length = sum(sum(nets[name]["lengths"].values()) for name in names)
        if length <= 0:
            failures.append(f"no routed {kind} nets")
            continue
        wire[kind] = (sum(drawn_wire_resistance[name] for name in names) / length,
                      sum(capacitance[name] for name in names) / length, length, len(names))

    kit_c = numpy.array([kit_layers[layer][1] if layer in WRITTEN_LAYERS else 0.0 for layer in FIT_LAYERS])
    kit_r = numpy.array([kit_layers[layer][0] if layer in WRITTEN_LAYERS else 0.0 for layer in FIT_LAYERS])
    extracted_c = numpy.array([capacitance[name] for name in signal])
    extracted_r = numpy.array([resistance[name] for name in signal])
    rest_c = numpy.array([rest_capacitance[name] for name in signal])
    rest_r = numpy.array([rest_resistance[name] for name in signal])
    estimates = {
        "kit": (rest_c + global_rows @ kit_c, rest_r + global_rows @ kit_r),
        "fit": (rest_c + global_rows @ fitted_c, rest_r + global_rows @ fitted_r),
    }

    print(f"fit on {arguments.layout} against {arguments.spef} (run {arguments.run})")
    print(f"{len(signal)} signal nets with a global route, {len(groups['signal']) - len(signal)} without, "
          f"{len(groups['clock'])} clock nets")
    print(f"{'':6}{'length (um)':>20}{'resistance (kohm/um)':>31}{'capacitance (fF/um)':>31}")
    print(f"{'layer':<6}{'drawn':>10}{'global':>10}{'kit':>10}{'drawn':>10}{'fit':>10}{'kit':>10}{'drawn':>10}{'fit':>10}")
    for index, layer in enumerate(FIT_LAYERS):
        kit_figures_text = (f"{kit_layers[layer][0]:10.4f}" if layer in kit_layers else f"{'--':>10}",
                            f"{kit_layers[layer][1]:10.4f}" if layer in kit_layers else f"{'--':>10}")
        print(f"{layer:<6}{drawn_length[index]:10.0f}{global_length[index]:10.0f}{kit_figures_text[0]}"
              f"{drawn_r[index]:10.4f}{fitted_r[index]:10.4f}{kit_figures_text[1]}{drawn_c[index]:10.4f}"
              f"{fitted_c[index]:10.4f}")
    for kind, (wire_r, wire_c, length, count) in wire.items():
        print(f"{kind} wire: {wire_r:.4f} kohm/um, {wire_c:.4f} fF/um over {length:.0f} um drawn in {count} nets")
    long_nets = global_rows.sum(axis=1) >= 20.0
    for name, (estimate_c, estimate_r) in estimates.items():
        error = estimate_c[long_nets] / extracted_c[long_nets] - 1
        print(f"global-route estimate with the {name} figures: capacitance {estimate_c.sum():.0f} fF against "
              f"{extracted_c.sum():.0f} extracted ({100 * (estimate_c.sum() / extracted_c.sum() - 1):+.1f}%), "
              f"resistance {100 * (estimate_r.sum() / extracted_r.sum() - 1):+.1f}%; "
              f"on the {int(long_nets.sum())} nets of 20 um or more, capacitance median "
              f"{100 * numpy.median(error):+.1f}%, 5th to 95th percentile {100 * numpy.percentile(error, 5):+.1f} "
              f"to {100 * numpy.percentile(error, 95):+.1f}%")
    if failures:
        print(f"FIT FAIL: {'; '.join(failures)}")
        return 1

    lines = [
        f"# written by scripts/fit_layer_rc.py (make fit-layer-rc) from the routed layout and extraction "
        f"of run {arguments.run}",
        "# kind name resistance (kohm/um) capacitance (fF/um)",
    ]
    for index, layer in enumerate(FIT_LAYERS):
        if layer in WRITTEN_LAYERS:
            lines.append(f"layer {layer} {fitted_r[index]:.5e} {fitted_c[index]:.5e}")
    for kind in ("signal", "clock"):
        lines.append(f"wire {kind} {wire[kind][0]:.5e} {wire[kind][1]:.5e}")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"FIT PASS: {len(WRITTEN_LAYERS)} layers and the signal and clock wires written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
