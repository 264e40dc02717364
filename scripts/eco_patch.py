#!/usr/bin/env python3
"""Functional ECO patch: the cones of the changed and new registers of a resynthesized netlist,
written as database edits on the routed netlist.

Both netlists are simulated from the same random values of their ports and register outputs, and
a register changes where its next state differs or where new registers reach it through logic.
Each changed or new register gets its fan-in cone from the new netlist, down to registers, ports
and macro pins, and to routed gates of the same kind on the same inputs. The routed gates that
then drive nothing are removed. The patch is proved afterwards by the equivalence checks.
"""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
REGISTER = re.compile(r"^(DFFHQN|SDFH|DFFASRHQN)")
GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB)")
# functional values of the test inputs
HELD = {"scan_en": 0, "scan_mode": 0}
# pattern blocks: (True, n) is an AND of n random words, (False, n) an OR
BIASES = ((True, 1), (True, 1), (True, 2), (True, 3), (True, 4), (False, 2), (False, 3))


class InputError(Exception):
    pass


# liberty: pin directions and output functions of the cells in use
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


# liberty function text to a python expression on integer bit vectors
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = f"(~{primary()})"
        elif token == "(":
            node = expression()
            if take() != ")":
                raise InputError(f"bad function {text}")
        elif token == "1":
            node = "M"
        elif token == "0":
            node = "0"
        elif token in inputs:
            node = f"v[{inputs.index(token)}]"
        else:
            raise InputError(f"function {text} names unknown pin {token}")
        while peek() == "'":
            take()
            node = f"(~{node})"
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = f"({node} & {primary()})"
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = f"({node} ^ {term()})"
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = f"({node} | {xor_term()})"
        return node

    body = expression()
    if position != len(tokens):
        raise InputError(f"bad function {text}")
    return eval(f"lambda v, M: ({body}) & M")


# structural verilog: ports and instances with named connections
def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-Fx]+|\d+|[()\[\],;.:{}]")
    tokens = token_pattern.findall(text)
    position = 0
    ports = {"input": [], "output": []}
    instances = {}

    def bits(name, msb, lsb):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def net_of(items):
        if not items:
            return None
        if items[0] == "{":
            elements = []
            current = []
            for item in items[1:-1]:
                if item == ",":
                    elements.append(net_of(current))
                    current = []
                else:
                    current.append(item)
            elements.append(net_of(current))
            return ("concat", elements)
        if re.fullmatch(r"1'b[01]", items[0]):
            return items[0]
        name = items[0]
        if name.startswith("\\"):
            name = name[1:]
            if len(items) > 1:
                raise InputError(f"{path}: escaped net with a select: {items}")
            return ("escaped", name)
        if len(items) == 4 and items[1] == "[" and items[3] == "]":
            return ("plain", f"{name}[{items[2]}]")
        if len(items) == 1:
            return ("plain", name)
        raise InputError(f"{path}: connection not understood: {' '.join(items)}")

    while position < len(tokens):
        token = tokens[position]
        if token in ("module",):
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "wire", "inout"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(tokens[position].lstrip("\\"))
                position += 1
            position += 1
            if token in ports:
                for name in names:
                    ports[token].extend(bits(name, msb, lsb))
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise InputError(f"{path}: assign statements are not expected")
        else:
            master = token
            name = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise InputError(f"{path}: instance {name} not understood")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise InputError(f"{path}: pin of {name} not understood")
                pin = tokens[position + 1]
                position += 3
                items = []
                depth = 0
                while depth or tokens[position] != ")":
                    items.append(tokens[position])
                    position += 1
                position += 1
                net = net_of(items)
                if net is not None and net[0] == "concat":
                    for index, element in enumerate(net[1]):
                        pins[f"{pin}[{len(net[1]) - 1 - index}]"] = element
                else:
                    pins[pin] = net
            position += 2
            instances[name.lstrip("\\")] = (master, pins, name.startswith("\\"))
    return ports, instances


def pin_info(cells, master, pin):
    pins = cells[master]
    return pins.get(pin) or pins.get(pin.split("[")[0]) or ("input", None)


def net_key(net):
    return net if isinstance(net, str) else net[1]


def odb_name(net):
    """the database's name of a verilog net or instance"""
    kind, name = net
    if kind == "escaped":
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def instance_name(netlist, name):
    """the database's name of an instance of a netlist"""
    return odb_name(("escaped" if netlist.instances[name][2] else "plain", name))


def base_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_verilog(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.nets = {}
        for name, (master, pins, _) in self.instances.items():
            if PHYSICAL.match(master):
                continue
            if master not in cells:
                raise InputError(f"{path}: no liberty cell {master} ({name})")
            for pin, net in pins.items():
                if net is None or isinstance(net, str):
                    continue
                key = net_key(net)
                self.nets[key] = net
                direction = pin_info(cells, master, pin)[0]
                if direction == "output":
                    self.driver[key] = (name, pin)
                else:
                    self.loads[key].append((name, pin))
        for port in self.ports["input"]:
            self.nets.setdefault(port, ("plain", port))
        self.registers = {}
        for name, (master, pins, _) in self.instances.items():
            if REGISTER.match(master):
                self.registers[base_name(name)] = name

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        net = self.instances[name][1].get(pin)
        return None if net is None or isinstance(net, str) else net_key(net)


# random simulation from the sources
def simulate(netlist, source_values, width, constants):
    mask = (1 << width) - 1
    values = {}
    for port in netlist.ports["input"]:
        bus = port.split("[")[0]
        values[port] = constants[bus] * mask if bus in constants else source_values(("port", port))
    compiled = {}
    pending = []
    for name, (master, pins, _) in netlist.instances.items():
        if PHYSICAL.match(master):
            continue
        cell = netlist.cells[master]
        outputs = [pin for pin, (direction, _) in cell.items() if direction == "output"]
        if SEQUENTIAL.match(master) or not any(cell[pin][1] for pin in outputs):
            for pin in pins:
                net = netlist.pin_net(name, pin)
                if net is not None and pin_info(netlist.cells, master, pin)[0] == "output":
                    values[net] = source_values(("register", base_name(name), pin)) \
                        if REGISTER.match(master) else source_values(("cell", name, pin))
            continue
        pending.append(name)
    # levelized evaluation
    order = []
    waiting = {}
    users = defaultdict(list)
    for name in pending:
        master, pins, _ = netlist.instances[name]
        inputs = [net_key(net) for pin, net in pins.items()
                  if net is not None and not isinstance(net, str)
                  and pin_info(netlist.cells, master, pin)[0] != "output"]
        missing = [net for net in inputs if net not in values]
        waiting[name] = len(set(missing))
        for net in set(missing):
            users[net].append(name)
        if not missing:
            order.append(name)
    index = 0
    while index < len(order):
        name = order[index]
        index += 1
        master, pins, _ = netlist.instances[name]
        cell = netlist.cells[master]
        for pin, (direction, function) in cell.items():
            if direction != "output" or function is None:
                continue
            net = netlist.pin_net(name, pin)
            if net is None:
                continue
            inputs = [input_pin for input_pin, (input_direction, _) in cell.items() if input_direction != "output"]
            key = (master, pin)
            if key not in compiled:
                compiled[key] = (compile_function(function, inputs), inputs)
            evaluate, input_pins = compiled[key]
            arguments = []
            for input_pin in input_pins:
                input_net = netlist.pin_net(name, input_pin)
                arguments.append(values.get(input_net, 0) if input_net is not None else 0)
            values[net] = evaluate(arguments, mask)
            for user in users.pop(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    order.append(user)
    stuck = [name for name in pending if waiting[name] > 0]
    if stuck:
        raise InputError(f"{len(stuck)} cells never evaluated (a loop or an undriven net), e.g. {stuck[:3]}")
    return values


def clock_enable(netlist, register, values, mask):
    """the enable with which a register loads: its clock gate's, through clock buffers"""
    net = netlist.pin_net(register, "CLK")
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return mask, None
        name, _ = netlist.driver[net]
        master = netlist.master(name)
        if GATE.match(master):
            enable = values.get(netlist.pin_net(name, "ENA"), 0) | values.get(netlist.pin_net(name, "SE"), 0)
            return enable, name
        if BUFFER.match(master) or master.startswith("INV") or master.startswith("CKINV"):
            net = netlist.pin_net(name, "A")
            continue
        raise InputError(f"clock of {register} comes from {master} {name}")
    raise InputError(f"clock of {register} is deeper than 64 cells")


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="database edits, a Tcl script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=4096, help="patterns in each block of one bias")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        old = Netlist(arguments.routed, cells)
        new = Netlist(arguments.new, cells)
    except (OSError, InputError) as error:
        sys.exit(f"ECO ERROR {error}")

    # Patterns come in blocks whose bits are 1 with a probability of 1/2 (two), 1/4, 1/8, 1/16, 3/4
    # or 7/8, so that decodes of a register address, which plain random values hit once in
    # thousands, are exercised in every block.
    block = arguments.patterns
    width = block * len(BIASES)
    mask = (1 << width) - 1
    generator = random.Random(arguments.seed)
    drawn = {}

    def biased(ones, draws):
        value = generator.getrandbits(block)
        for _ in range(draws - 1):
            value = value & generator.getrandbits(block) if ones else value | generator.getrandbits(block)
        return value

    def source_values(key):
        if key not in drawn:
            value = 0
            for index, (ones, draws) in enumerate(BIASES):
                value |= biased(ones, draws) << (index * block)
            drawn[key] = value
        return drawn[key]

    try:
        old_values = simulate(old, source_values, width, HELD)
        new_values = simulate(new, source_values, width, HELD)
    except InputError as error:
        sys.exit(f"ECO ERROR {error}")

    # registers whose next state changed, and new ones
    # Nets that the new registers reach through logic carry new state, which no routed net
    # can. A register behind them has changed even where simulation seldom shows it (a read
    # of one new address, say), and no such net may be matched to a routed one.
    new_state = set()
    front = [new.pin_net(name, "QN") for base, name in new.registers.items() if base not in old.registers]
    while front:
        net = front.pop()
        if net is None or net in new_state:
            continue
        new_state.add(net)
        for name, pin in new.loads.get(net, []):
            master = new.master(name)
            if SEQUENTIAL.match(master) or master.startswith("fakeram"):
                continue
            for output, (direction, _) in cells[master].items():
                if direction == "output":
                    front.append(new.pin_net(name, output))

    changed = []
    added = []
    for base, new_name in sorted(new.registers.items()):
        if base not in old.registers:
            added.append(new_name)
            continue
        old_name = old.registers[base]
        if new.pin_net(new_name, "D") in new_state:
            changed.append((old_name, new_name))
            continue
        new_enable, _ = clock_enable(new, new_name, new_values, mask)
        old_enable, _ = clock_enable(old, old_name, old_values, mask)
        state = ~source_values(("register", base, "QN")) & mask
        new_next = (new_enable & new_values.get(new.pin_net(new_name, "D"), 0)) | (~new_enable & state)
        old_next = (old_enable & old_values.get(old.pin_net(old_name, "D"), 0)) | (~old_enable & state)
        if new_next != old_next:
            if new_enable != old_enable:
                sys.exit(f"ECO ERROR {base}: its clock enable changed, which this patch does not handle")
            changed.append((old_name, new_name))
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        sys.exit(f"ECO ERROR registers that the new netlist lacks: {removed[:5]}")

    # macro inputs and outputs must be unchanged
    for name, (master, pins, _) in old.instances.items():
        if master.startswith("fakeram"):
            for pin, net in pins.items():
                if pin_info(cells, master, pin)[0] == "input" and net is not None and not isinstance(net, str):
                    new_net = new.pin_net(name, pin)
                    if new_net is not None and old_values.get(net_key(net)) != new_values.get(new_net):
                        sys.exit(f"ECO ERROR {name}/{pin} changed, which this patch does not handle")
    for port in new.ports["output"]:
        if port in new.driver or port in new.loads:
            if port.split("[")[0] in ("scan_out",):
                continue
            if old_values.get(port) != new_values.get(port):
                sys.exit(f"ECO ERROR output {port} changed, which this patch does not handle")

    # routed cells by master and inputs, so that a new gate whose inputs are already routed
    # nets, through a gate of the same kind on the same pins, is taken from the layout
    by_inputs = {}
    for name, (master, pins, _) in old.instances.items():
        if SEQUENTIAL.match(master) or PHYSICAL.match(master) or master.startswith("fakeram") or name.startswith("clk"):
            continue
        inputs = []
        outputs = {}
        for pin, net in pins.items():
            if net is None or isinstance(net, str):
                continue
            if pin_info(cells, master, pin)[0] == "output":
                outputs[pin] = net_key(net)
            else:
                inputs.append((pin, net_key(net)))
        by_inputs.setdefault((master, tuple(sorted(inputs))), outputs)

    lines = ["# generated by scripts/eco_patch.py: database edits of the functional ECO", "set block [ord::get_db_block]",
             "set db [ord::get_db]"]
    net_of_odb = {odb_name(reference): key for key, reference in old.nets.items()}
    reused = [0]
    created_cells = []
    mapped = {}
    counter = [0]
    used_old_nets = set()

    def new_net_name():
        counter[0] += 1
        return f"eco_net_{counter[0]}"

    def make_net(name):
        lines.append(f"set eco_net({name}) [odb::dbNet_create $block {{{name}}}]")
        return ("new", name)

    def tcl_net(reference):
        kind, name = reference
        if kind == "new":
            return f"$eco_net({name})"
        return f"[$block findNet {{{name}}}]"

    def add_cell(master, name, connections):
        lines.append(f"set cell [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
        lines.append(f"if {{$cell eq \"NULL\"}} {{ error \"ECO: cannot create {name}\" }}")
        for pin, reference in connections.items():
            lines.append(f"[$cell findITerm {pin}] connect {tcl_net(reference)}")
        created_cells.append((name, master))

    new_flop_nets = {}
    for new_name in added:
        new_flop_nets[new.pin_net(new_name, "QN")] = make_net(new_net_name())

    def routed(net, old_net):
        """the new netlist's net carried by a routed one"""
        used_old_nets.add(old_net)
        mapped[net] = ("old", odb_name(old.nets[old_net]))
        return mapped[net]

    def port_net(port):
        """the routed net that carries an input port: the output of its port buffer, where the
        port drives one alone, so that a copied cone keeps the port behind its buffer"""
        loads = old.loads.get(port, [])
        if len(loads) == 1 and BUFFER.match(old.master(loads[0][0])):
            name = loads[0][0]
            for pin, (direction, _) in cells[old.master(name)].items():
                output = old.pin_net(name, pin) if direction == "output" else None
                if output is not None:
                    return output
        return port

    def need(net):
        """a database net that carries the new netlist's net"""
        if net in mapped:
            return mapped[net]
        if net in new_flop_nets:
            return new_flop_nets[net]
        if net in new.ports["input"] and net in old.nets:
            return routed(net, port_net(net))
        driver = new.driver.get(net)
        if driver is not None and new.master(driver[0]).startswith("fakeram"):
            old_net = old.pin_net(driver[0], driver[1])
            if old_net is None:
                raise InputError(f"macro pin {driver[0]}/{driver[1]} has no routed twin")
            return routed(net, old_net)
        if driver is not None and REGISTER.match(new.master(driver[0])):
            base = base_name(driver[0])
            old_register = old.registers.get(base)
            if old_register is None:
                raise InputError(f"register {base} has no routed twin")
            return routed(net, old.pin_net(old_register, driver[1]))
        if driver is None:
            raise InputError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        master, pins, _ = new.instances[name]
        outputs = [output for output, (direction, _) in cells[master].items() if direction == "output"]
        connections = {}
        for input_pin, input_net in pins.items():
            if input_pin in outputs or input_net is None or isinstance(input_net, str):
                continue
            connections[input_pin] = need(net_key(input_net))
        if all(reference[0] == "old" for reference in connections.values()) and not GATE.match(master):
            key = (master, tuple(sorted((input_pin, net_of_odb[reference[1]]) for input_pin, reference in connections.items())))
            twin = by_inputs.get(key)
            if twin is not None:
                for output in outputs:
                    output_net = new.pin_net(name, output)
                    if output_net is not None and output in twin:
                        routed(output_net, twin[output])
                if net in mapped:
                    reused[0] += 1
                    return mapped[net]
        for output in outputs:
            output_net = new.pin_net(name, output)
            if output_net is not None:
                connections[output] = make_net(new_net_name())
                mapped[output_net] = connections[output]
        counter[0] += 1
        cell_name = f"eco_cell_{counter[0]}"
        if GATE.match(master):
            cell_name = odb_name(("escaped", name))
        add_cell(master, cell_name, connections)
        return mapped[net]

    try:
        # new flops: scan flops whose scan input and clock the layout stage connects
        new_flops = []
        new_gates = []
        for new_name in added:
            master = new.master(new_name)
            drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
            if not drive:
                raise InputError(f"new register {new_name} is a {master}, not a plain flop")
            connections = {"QN": new_flop_nets[new.pin_net(new_name, "QN")],
                           "D": need(new.pin_net(new_name, "D"))}
            _, gate = clock_enable(new, new_name, new_values, mask)
            if gate is not None:
                gate_output = new.pin_net(gate, "GCLK")
                if gate_output not in mapped:
                    gate_net = make_net(new_net_name())
                    mapped[gate_output] = gate_net
                    gate_connections = {"GCLK": gate_net, "ENA": need(new.pin_net(gate, "ENA"))}
                    add_cell(new.master(gate), odb_name(("escaped", gate)), gate_connections)
                    new_gates.append(odb_name(("escaped", gate)))
                connections["CLK"] = mapped[gate_output]
            elif new.pin_net(new_name, "CLK") != "phy_clk":
                raise InputError(f"new register {new_name} is clocked by {new.pin_net(new_name, 'CLK')}")
            flop_name = odb_name(("escaped", new_name))
            add_cell(f"SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}", flop_name, connections)
            new_flops.append(flop_name)

        # changed registers take their new cones
        rewired = []
        for old_name, new_name in changed:
            reference = need(new.pin_net(new_name, "D"))
            lines.append(f"set cell [$block findInst {{{odb_name(('escaped', old_name))}}}]")
            lines.append(f"[$cell findITerm D] disconnect")
            lines.append(f"[$cell findITerm D] connect {tcl_net(reference)}")
            rewired.append(old_name)
    except InputError as error:
        sys.exit(f"ECO ERROR {error}")

    # dead gates of the routed netlist: logic whose outputs no longer reach a load
    detached = {(old_name, "D") for old_name, _ in changed}
    alive_loads = defaultdict(int)
    for net, loads in old.loads.items():
        alive_loads[net] = len([load for load in loads if load not in detached])
    for net in used_old_nets:
        alive_loads[net] += 1
    for port in old.ports["output"]:
        alive_loads[port] += 1
    dead = []
    queue = [old.pin_net(old_name, "D") for old_name, _ in changed]
    while queue:
        net = queue.pop()
        if net is None or alive_loads[net] > 0 or net not in old.driver:
            continue
        name, _ = old.driver[net]
        master = old.master(name)
        if SEQUENTIAL.match(master) or master.startswith("fakeram") or name in dead:
            continue
        outputs = [pin for pin, (direction, _) in cells[master].items() if direction == "output"]
        if any(alive_loads[old.pin_net(name, pin)] > 0 for pin in outputs if old.pin_net(name, pin)):
            continue
        dead.append(name)
        for pin, input_net in old.instances[name][1].items():
            if pin in outputs or input_net is None or isinstance(input_net, str):
                continue
            key = net_key(input_net)
            alive_loads[key] -= 1
            queue.append(key)
    dead_nets = set()
    for name in dead:
        lines.append(f"odb::dbInst_destroy [$block findInst {{{instance_name(old, name)}}}]")
        for pin, net in old.instances[name][1].items():
            if net is not None and not isinstance(net, str) and alive_loads[net_key(net)] <= 0:
                dead_nets.add(odb_name(net))
    for net in sorted(dead_nets):
        lines.append(f"set net_dead [$block findNet {{{net}}}]")
        lines.append("if {$net_dead ne \"NULL\" && [llength [$net_dead getITerms]] == 0 && [llength [$net_dead getBTerms]] == 0} "
                     "{ odb::dbNet_destroy $net_dead }")

    lines.append(f"set eco_new_flops {{{' '.join('{' + name + '}' for name in new_flops)}}}")
    lines.append(f"set eco_new_gates {{{' '.join('{' + name + '}' for name in new_gates)}}}")
    lines.append(f"set eco_new_cells {{{' '.join('{' + name + '}' for name, _ in created_cells)}}}")
    lines.append(f"set eco_removed_cells {{{' '.join('{' + instance_name(old, name) + '}' for name in dead)}}}")
    lines.append(f"set eco_rewired {{{' '.join('{' + odb_name(('escaped', name)) + '}' for name in rewired)}}}")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for _, master in created_cells:
        masters[master] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"patterns {width} seed {arguments.seed}\n")
        handle.write(f"registers changed {len(changed)}\n")
        for old_name, _ in changed:
            handle.write(f"  changed {old_name}\n")
        handle.write(f"registers added {len(added)}\n")
        handle.write(f"clock gates added {len(new_gates)}\n")
        handle.write(f"cells added {len(created_cells)}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master} {count}\n")
        handle.write(f"routed nets reused {len(used_old_nets)}\n")
        handle.write(f"routed gates reused {reused[0]}\n")
        handle.write(f"cells removed {len(dead)}\n")
        for name in sorted(dead):
            handle.write(f"  removed {name}\n")
    print(f"ECO PATCH: {len(changed)} registers changed, {len(added)} added, {len(new_gates)} clock gates, "
          f"{len(created_cells)} cells added, {len(dead)} removed, {len(used_old_nets)} routed nets reused")


if __name__ == "__main__":
    main()
