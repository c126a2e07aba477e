#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SHIFT_PERIOD_NS = 40
EXTRA_BITS = 32
SHIFT_MODULE = "scan_flush_design"


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}", flush=True)
    sys.exit(1)


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.!\-+*\[\]\']+|[{}():;,]', text)


def liberty_group(tokens, position):
    """Parses the body of a group from just after its '{' to its '}'."""
    group = {"attributes": {}, "groups": []}
    while tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            group["attributes"][name] = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            continue
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
            if tokens[position] == ";":
                position += 1
    return group, position + 1


def read_liberty(path, wanted):
    """Cells of the Liberty file whose names are wanted, each as a parsed group."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        if match.group(1) not in wanted:
            continue
        tokens = liberty_tokens(text[match.end():match.end() + 400000])
        depth = 1
        for index, token in enumerate(tokens):
            depth += token == "{"
            depth -= token == "}"
            if depth == 0:
                break
        cells[match.group(1)], _ = liberty_group(tokens[:index + 1], 0)
    return cells


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def expression(function):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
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
            value = f"(~{primary()})"
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = f"1'b{token}"
        else:
            value = token
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read Liberty function {function!r}")
    return result


def cell_model(name, cell):
    pins = {pin["arguments"][0]: pin for pin in children(cell, "pin")}
    ports = [pin for pin, group in pins.items() if group["attributes"].get("direction") != "internal"]
    if cell["attributes"].get("clock_gating_integrated_cell"):
        return clock_gate_model(name, cell, pins)
    if children(cell, "statetable"):
        fail(f"no model for {name}, whose Liberty function is a statetable")
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['attributes']['direction']} {pin};")

    for storage in children(cell, "ff") + children(cell, "latch"):
        state, inverse = storage["arguments"]
        attributes = storage["attributes"]
        lines += [f"  logic {state};", f"  wire {inverse} = ~{state};"]
        forced = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in attributes:
                lines.append(f"  wire {state}_{kind} = {expression(attributes[kind])};")
                forced.append((f"{state}_{kind}", value))
        if storage["type"] == "ff":
            lines += [f"  wire {state}_clock = {expression(attributes['clocked_on'])};",
                      f"  wire {state}_next = {expression(attributes['next_state'])};"]
            events = " or ".join(f"posedge {signal}" for signal in [f"{state}_clock"] + [item[0] for item in forced])
            branches = [f"if ({signal}) {state} <= {value};" for signal, value in forced]
            lines += [f"  always @({events})", f"    {' else '.join(branches + [f'{state} <= {state}_next;'])}"]
        else:
            lines += [f"  wire {state}_enable = {expression(attributes['enable'])};",
                      f"  wire {state}_data = {expression(attributes['data_in'])};"]
            branches = [f"if ({signal}) {state} = {value};" for signal, value in forced]
            branches.append(f"if ({state}_enable) {state} = {state}_data;")
            lines += ["  always_latch", f"    {' else '.join(branches)}"]

    for pin in ports:
        attributes = pins[pin]["attributes"]
        function = attributes.get("function") or attributes.get("state_function")
        if attributes["direction"] not in ("output", "inout") or not function:
            continue
        value = expression(function)
        if "three_state" in attributes:
            value = f"({expression(attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The kit's clock gate is a statetable, which Verilator cannot take, so the
# latch is written out. It is open while the clock is low.
def clock_gate_model(name, cell, pins):
    if cell["attributes"]["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
        fail(f"no model for clock gate {name} of kind {cell['attributes']['clock_gating_integrated_cell']}")
    role = {kind: pin for pin, group in pins.items() for kind in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                                  "clock_gate_test_pin", "clock_gate_out_pin")
            if group["attributes"].get(kind) == "true"}
    clock, enable, gated = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"], role["clock_gate_out_pin"]
    opened = f"{enable} | {role['clock_gate_test_pin']}" if "clock_gate_test_pin" in role else enable
    inputs = [pin for pin in (clock, enable, role.get("clock_gate_test_pin")) if pin]
    lines = [f"module {name} ({gated}, {', '.join(inputs)});",
             f"  output {gated};",
             f"  input {', '.join(inputs)};",
             "  logic open_latch;",
             f"  always_latch if (!{clock}) open_latch = {opened};",
             f"  assign {gated} = {clock} & open_latch;",
             "endmodule"]
    return "\n".join(lines) + "\n"


def cell_roles(cell):
    """Pin roles that the chain and clock tracing needs."""
    pins = {pin["arguments"][0]: pin["attributes"] for pin in children(cell, "pin")}
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = {pin: attributes.get("function") or attributes.get("state_function")
               for pin, attributes in pins.items() if attributes.get("direction") == "output"}
    role = {"inputs": inputs, "outputs": list(outputs), "buffer": None, "sequential": False}
    if len(inputs) == 1 and len(outputs) == 1:
        function = next(iter(outputs.values())) or ""
        if re.fullmatch(rf"\(?{inputs[0]}\)?", function):
            role["buffer"] = (inputs[0], next(iter(outputs)), 0)
        elif re.fullmatch(rf"!\(?{inputs[0]}\)?|\(?{inputs[0]}\)?'", function):
            role["buffer"] = (inputs[0], next(iter(outputs)), 1)
    functional = set()
    flops = children(cell, "ff")
    if flops:
        role["sequential"] = True
        state, inverse = flops[0]["arguments"]
        role["clock"] = flops[0]["attributes"]["clocked_on"].strip("()! ")
        role["state_outputs"] = {pin: (0 if function == state else 1)
                                 for pin, function in outputs.items() if function in (state, inverse)}
        test = children(cell, "test_cell")
        scan_pins = []
        if test:
            marked = {pin["arguments"][0]: pin["attributes"].get("signal_type") for pin in children(test[0], "pin")}
            scan_pins = [pin for pin, kind in marked.items() if kind == "test_scan_in"]
            next_state = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", flops[0]["attributes"]["next_state"]))
            functional = {pin for pin in inputs if pin in next_state and not marked.get(pin)}
        role["scan_in"] = scan_pins[0] if scan_pins else None
    if cell["attributes"].get("clock_gating_integrated_cell"):
        clock = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_out_pin") == "true"]
        test = [pin for pin, attributes in pins.items() if attributes.get("clock_gate_test_pin") == "true"]
        role["clock_gate"] = (clock[0], gated[0], test[0] if test else None)
        functional = {pin for pin, attributes in pins.items() if attributes.get("clock_gate_enable_pin") == "true"}
    role["shift_inputs"] = [pin for pin in inputs if pin not in functional]
    return role


# NETLIST
IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_terms(text):
    """Members of a concatenation, most significant first."""
    text = text.strip()
    if not text.startswith("{"):
        return [text]
    return [term for term in re.findall(r"\\\S+|[^,{}\s][^,{}]*", text[1:-1]) if term.strip()]


def expand(text, widths):
    """The single-bit nets of a connection, least significant first."""
    bits = []
    for term in reversed(split_terms(text)):
        term = term.strip()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", term)
        if constant:
            bits += [f"1'b{bit}" for bit in reversed(constant.group(2).zfill(int(constant.group(1))))]
            continue
        ranged = re.fullmatch(rf"({IDENTIFIER})\s*\[(\d+):(\d+)\]", term)
        if ranged and not term.startswith("\\"):
            high, low = int(ranged.group(2)), int(ranged.group(3))
            step = 1 if high >= low else -1
            bits += [f"{ranged.group(1)}[{index}]" for index in range(low, high + step, step)]
            continue
        name = net_key(term)
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = 1 if high >= low else -1
            bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name = body.group(1)
        module = {"ports": [], "directions": {}, "widths": {}, "instances": [], "assigns": [],
                  "file": str(path)}
        statements = re.split(r";(?=\s)", body.group(3))
        for statement in statements:
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                   statement, flags=re.S)
            if declaration:
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for item in re.findall(IDENTIFIER, declaration.group(5)):
                    key = net_key(item)
                    module["widths"][key] = width
                    if declaration.group(1) != "wire":
                        module["ports"].append(key)
                        module["directions"][key] = declaration.group(1)
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, flags=re.S)
            if assignment:
                module["assigns"].append((assignment.group(1), assignment.group(2)))
                continue
            instance = re.match(rf"({IDENTIFIER})\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$",
                                statement, flags=re.S)
            if instance:
                connections = {}
                for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)",
                                       instance.group(3)):
                    if pin.group(2):
                        connections[pin.group(1)] = pin.group(2)
                module["instances"].append((instance.group(1), net_key(instance.group(2)), connections))
        modules[name] = module


# FLATTENING
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def flatten(modules, top):
    """Leaf instances of the hierarchy under top, with their pins on flat nets."""
    nets = Nets()
    leaves = []

    def walk(module_name, prefix):
        module = modules[module_name]
        widths = module["widths"]

        def flat(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right in module["assigns"]:
            for target, source in zip(expand(left, widths), expand(right, widths)):
                nets.join(flat(target), flat(source))
        for cell_name, instance, connections in module["instances"]:
            path = prefix + instance
            if cell_name in modules:
                child = modules[cell_name]
                for pin, connection in connections.items():
                    inner = expand(pin, child["widths"])
                    outer = expand(connection, widths)
                    for inner_bit, outer_bit in zip(inner, outer):
                        nets.join(f"{path}/{inner_bit}", flat(outer_bit))
                walk(cell_name, path + "/")
            else:
                pins = {}
                for pin, connection in connections.items():
                    bits = expand(connection, widths)
                    if len(bits) == 1:
                        pins[pin] = flat(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{index}]"] = flat(bit)
                leaves.append((path, cell_name, pins, module_name))

    walk(top, "")
    return nets, leaves


# TRACING
class Design:
    def __init__(self, modules, top, roles):
        self.top = top
        self.module = modules[top]
        self.nets, leaves = flatten(modules, top)
        self.roles = roles
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        self.owner = {}
        for path, cell_name, pins, owner in leaves:
            self.owner[path] = owner
            role = roles.get(cell_name)
            self.cells[path] = (cell_name, {pin: self.nets.find(net) for pin, net in pins.items()})
            for pin, net in self.cells[path][1].items():
                if role and pin in role["outputs"]:
                    self.drivers.setdefault(net, []).append((path, pin))
                else:
                    self.loads.setdefault(net, []).append((path, pin))
        self.port_nets = {}
        for port in self.module["ports"]:
            for bit in expand(port, self.module["widths"]):
                self.port_nets.setdefault(self.nets.find(bit), []).append(bit)

    def reached(self, net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.port_nets.get(net, []):
                found.append(("port", bit, inverted))
            for path, pin in self.loads.get(net, []):
                cell_name, pins = self.cells[path]
                role = self.roles.get(cell_name)
                if role is None:
                    continue
                if role["buffer"] and pin == role["buffer"][0]:
                    output = pins.get(role["buffer"][1])
                    if output is not None:
                        pending.append((output, inverted ^ role["buffer"][2]))
                elif role["sequential"] and pin == role.get("scan_in"):
                    found.append(("flop", path, inverted))
        return found

    def chain(self, scan_in):
        flops = []
        sources = [(self.nets.find(scan_in), 0)]
        visited = set()
        while True:
            found = [(kind, name, parity ^ inverted) for net, inverted in sources
                     for kind, name, parity in self.reached(net)
                     if kind == "flop" or re.match(r"scan_out\[", name)]
            where = f"after {flops[-1]}" if flops else "at its input"
            if not found:
                return flops, None, f"breaks {where}: nothing reaches a scan input or scan_out"
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                return flops, None, f"forks {where} into {names}"
            kind, name, inverted = found[0]
            if kind == "port":
                return flops, (name, inverted), None
            if name in visited:
                return flops, None, f"loops back to {name}"
            visited.add(name)
            flops.append(name)
            cell_name, pins = self.cells[name]
            outputs = self.roles[cell_name]["state_outputs"]
            sources = [(pins[pin], inverted ^ polarity) for pin, polarity in outputs.items() if pin in pins]

    def clock_port(self, path):
        cell_name, pins = self.cells[path]
        net = pins.get(self.roles[cell_name]["clock"])
        for _ in range(256):
            if net is None:
                return None
            if net in self.port_nets:
                return self.port_nets[net][0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, _ = drivers[0]
            role = self.roles[self.cells[driver][0]]
            if role["buffer"]:
                net = self.cells[driver][1].get(role["buffer"][0])
            elif "clock_gate" in role:
                net = self.cells[driver][1].get(role["clock_gate"][0])
            else:
                return None
        return None


# BROKEN NETLISTS
def rewrite_pin(text, instance, pin, value):
    pattern = re.compile(rf"\s(?:\\{re.escape(instance)} |{re.escape(instance)})\s*\(")
    match = pattern.search(text)
    if match is None:
        fail(f"cannot find instance {instance} to break")
    end = text.index(");", match.end())
    body = text[match.end():end]
    connection = re.search(rf"\.{pin}\s*\(([^()]*)\)", body)
    if connection is None:
        fail(f"instance {instance} has no pin {pin}")
    body = body[:connection.start(1)] + value + body[connection.end(1):]
    return text[:match.end()] + body + text[end:], connection.group(1)


def break_netlist(design, path, kind, output):
    """A copy of the top's netlist with a known fault, for the check's own test."""
    text = Path(path).read_text()
    scan_inputs = expand("scan_in", design.module["widths"])
    chains = [[flop for flop in design.chain(scan_in)[0] if design.owner[flop] == design.top]
              for scan_in in scan_inputs]
    bit, chain = next(((bit, chain) for bit, chain in zip(scan_inputs, chains) if len(chain) >= 24), (None, None))
    if chain is None:
        fail("no chain has enough flops of the top's own netlist to break")
    if kind == "swap-scan-in":
        first, second = chain[8], chain[20]
        first_pin = design.roles[design.cells[first][0]]["scan_in"]
        second_pin = design.roles[design.cells[second][0]]["scan_in"]
        text, first_net = rewrite_pin(text, first, first_pin, "SWAPPED")
        text, second_net = rewrite_pin(text, second, second_pin, first_net)
        text, _ = rewrite_pin(text, first, first_pin, second_net)
        print(f"broken netlist: scan inputs of {first} and {second} on chain {bit} swapped")
    else:
        gates = {}
        for name in chain:
            cell_name, pins = design.cells[name]
            for driver, _ in design.drivers.get(pins.get(design.roles[cell_name]["clock"]), []):
                if "clock_gate" in design.roles[design.cells[driver][0]]:
                    gates[driver] = gates.get(driver, 0) + 1
        if not gates:
            fail(f"no flop of chain {bit} sits behind a clock gate")
        gate = max(gates, key=gates.get)
        text, _ = rewrite_pin(text, gate, design.roles[design.cells[gate][0]]["clock_gate"][2], "1'b0")
        print(f"broken netlist: test enable of clock gate {gate} tied low, "
              f"{gates[gate]} flops of chain {bit} behind it")
    Path(output).write_text(text)


# SHIFT NETLIST
# Only the cells that shifting depends on are simulated: the fan-in of every
# flop's clock, reset, scan input and scan enable, of every clock gate's clock
# and test enable, and of scan_out. Functional data inputs and the gates'
# functional enables are tied low, so a gate opens only through its test
# enable and a flop shifts only while its scan enable is high. The whole top
# simulated in Icarus took 53 minutes.
def write_shift_netlist(design, path):
    module = design.module
    constants = {design.nets.find(value): value for value in ("1'b0", "1'b1") if value in design.nets.parent}
    outputs = [bit for port in module["ports"] if module["directions"][port] == "output"
               for bit in expand(port, module["widths"]) if bit.startswith("scan_out")]
    pending = [design.nets.find(bit) for bit in outputs]
    cells = set()
    for cell_path, (cell_name, pins) in design.cells.items():
        if design.roles.get(cell_name, {}).get("sequential"):
            cells.add(cell_path)
            pending += [pins[pin] for pin in design.roles[cell_name]["shift_inputs"] if pin in pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver, _ in design.drivers.get(net, []):
            if driver in cells:
                continue
            cells.add(driver)
            cell_name, pins = design.cells[driver]
            pending += [pins[pin] for pin in design.roles[cell_name]["shift_inputs"] if pin in pins]

    driven = {net for cell_path in cells for pin, net in design.cells[cell_path][1].items()
              if pin in design.roles[design.cells[cell_path][0]]["outputs"]}
    inputs = {design.nets.find(bit) for port in module["ports"] if module["directions"][port] == "input"
              for bit in expand(port, module["widths"])}
    open_nets = sorted(net for net in seen if net not in driven and net not in inputs and net not in constants)
    if open_nets:
        fail(f"{len(open_nets)} nets that shifting depends on have no cell or port driving them, "
             f"for example {open_nets[0]}")

    index = {}
    lines = [f"module {SHIFT_MODULE} ({', '.join(module['ports'])});"]
    for port in module["ports"]:
        bits = module["widths"][port]
        lines.append(f"  {module['directions'][port]} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{port};")
    body = []
    for cell_path in sorted(cells):
        cell_name, pins = design.cells[cell_path]
        role = design.roles[cell_name]
        connections = [f".{pin}(1'b0)" for pin in role["inputs"] if pin not in role["shift_inputs"]]
        for pin in role["shift_inputs"] + role["outputs"]:
            net = pins.get(pin)
            if net is None:
                continue
            name = constants.get(net) or f"net_{index.setdefault(net, len(index))}"
            connections.append(f".{pin}({name})")
        body.append(f"  {cell_name} \\{cell_path} ({', '.join(connections)});")
    for port in module["ports"]:
        for bit in expand(port, module["widths"]):
            net = design.nets.find(bit)
            if net not in index:
                continue
            if module["directions"][port] == "input":
                body.append(f"  assign net_{index[net]} = {bit};")
            elif bit in outputs:
                body.append(f"  assign {bit} = net_{index[net]};")
    lines += [f"  wire net_{number};" for number in range(len(index))]
    lines += body + ["endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(cells)


# SIMULATION
def write_bench(design, work, clocks, holds, width, cycles):
    module = design.module
    lines = ["`timescale 1ns/1ps", "module scan_flush_bench;"]
    connections = []
    for port in module["ports"]:
        bits = module["widths"][port]
        declaration = f"[{bits[0]}:{bits[1]}] " if bits else ""
        kind = "reg" if module["directions"][port] == "input" else "wire"
        lines.append(f"  {kind} {declaration}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {SHIFT_MODULE} dut ({', '.join(connections)});")

    lines += [
        "  reg clock;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer output_file;",
        "  initial begin",
        f"    $readmemb(\"{work}/pattern.mem\", pattern);",
        f"    output_file = $fopen(\"{work}/observed.txt\", \"w\");",
        "    clock = 1'b0;",
    ]
    for port in module["ports"]:
        if module["directions"][port] != "input" or port in clocks:
            continue
        width_of = module["widths"][port]
        size = abs(width_of[0] - width_of[1]) + 1 if width_of else 1
        value = holds.get(port, 0)
        if port == "scan_in":
            value = 0
        lines.append(f"    {port} = {size}'d{value};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{SHIFT_PERIOD_NS // 2};",
        "      scan_in = pattern[cycle];",
        "      clock = 1'b0;",
        f"      #{SHIFT_PERIOD_NS // 2};",
        "      clock = 1'b1;",
        f"      #{SHIFT_PERIOD_NS // 4};",
        "      $fdisplay(output_file, \"%b\", scan_out);",
        "    end",
        "    $fclose(output_file);",
        "    $finish;",
        "  end",
    ]
    for clock in clocks:
        lines.append(f"  always @* {clock} = clock;")
    lines.append("endmodule")
    Path(work, "bench.v").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="databases (.odb) or netlists (.v); the first holds the top")
    parser.add_argument("--top", help="top module (default: the first design's module that nothing instantiates)")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", default=str(LIBERTY))
    parser.add_argument("--hold", nargs="*", default=[], help="input=value during shift, besides scan_en and scan_mode")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="Verilator's build jobs")
    parser.add_argument("--break", dest="fault", choices=["swap-scan-in", "gate-test-low"])
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # NETLISTS
    netlists = []
    for index, design_file in enumerate(args.designs):
        design_file = Path(design_file)
        if not design_file.exists():
            fail(f"{design_file} does not exist")
        if design_file.suffix == ".odb":
            netlist = work / f"netlist_{index}_{design_file.stem}.v"
            script = work / f"write_netlist_{index}.tcl"
            script.write_text(f"read_db {design_file}\nwrite_verilog {netlist}\n")
            result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                                    capture_output=True, text=True)
            if result.returncode != 0 or not netlist.exists():
                fail(f"openroad could not write the netlist of {design_file}:\n{result.stdout}{result.stderr}")
            netlists.append(netlist)
        else:
            netlists.append(design_file.resolve())

    modules = {}
    for netlist in netlists:
        read_netlist(netlist, modules)
    first_modules = {}
    read_netlist(netlists[0], first_modules)
    instantiated = {cell for module in modules.values() for cell, _, _ in module["instances"]}
    top = args.top or next((name for name in first_modules if name not in instantiated), None)
    if top not in modules:
        fail(f"no top module {top} in {netlists[0]}")

    # CELL MODELS
    used = {cell for module in modules.values() for cell, _, _ in module["instances"]} - set(modules)
    cells = read_liberty(args.liberty, used)
    models = "`timescale 1ns/1ps\n" + "".join(cell_model(name, cell) for name, cell in sorted(cells.items()))
    Path(work, "cells.sv").write_text(models)
    roles = {name: cell_roles(cell) for name, cell in cells.items()}

    design = Design(modules, top, roles)
    if args.fault:
        broken = work / f"broken_{args.fault}.v"
        break_netlist(design, netlists[0], args.fault, broken)
        netlists[0] = broken
        modules = {}
        for netlist in netlists:
            read_netlist(netlist, modules)
        design = Design(modules, top, roles)

    # CHAINS
    scan_inputs = [bit for port in design.module["ports"] if port == "scan_in"
                   for bit in expand(port, design.module["widths"])]
    if not scan_inputs:
        fail(f"{top} has no scan_in port")
    chains = {}
    problems = []
    for scan_in in scan_inputs:
        flops, end, problem = design.chain(scan_in)
        index = scan_in[scan_in.index("["):]
        if problem:
            problems.append(f"chain {scan_in} {problem} ({len(flops)} flops so far)")
            continue
        if end[0] != f"scan_out{index}":
            problems.append(f"chain {scan_in} ends at {end[0]}")
        if end[1]:
            problems.append(f"chain {scan_in} inverts its data")
        chains[end[0]] = {"input": scan_in, "flops": flops}
    on_chain = {flop for chain in chains.values() for flop in chain["flops"]}
    flops = [path for path, (cell_name, _) in design.cells.items() if roles.get(cell_name, {}).get("sequential")]
    stray = [flop for flop in flops if flop not in on_chain]
    if stray:
        problems.append(f"{len(stray)} of {len(flops)} flops are on no chain, for example {stray[0]}")
    for output, chain in sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        clock_ports = {design.clock_port(flop) for flop in chain["flops"]}
        chain["clocks"] = clock_ports
        print(f"chain {chain['input']} -> {output}: {len(chain['flops'])} flops, "
              f"clock {', '.join(sorted(map(str, clock_ports)))}")
        if None in clock_ports:
            problems.append(f"chain {chain['input']} has flops whose clock reaches no port")
        if len(clock_ports) > 1:
            problems.append(f"chain {chain['input']} mixes clocks {sorted(map(str, clock_ports))}")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(problems[0])

    # PATTERN
    cycles = max(2 * len(chain["flops"]) + EXTRA_BITS for chain in chains.values())
    generator = random.Random(args.seed)
    width = len(scan_inputs)
    stimulus = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(work / "pattern.mem", "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    clocks = sorted({clock for chain in chains.values() for clock in chain["clocks"]})
    holds = {"scan_en": 1, "scan_mode": 1}
    holds.update({port: 1 for port in design.module["ports"] if re.fullmatch(r"rst_\w*_n", port)})
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value, 0)
    write_bench(design, work, clocks, holds, width, cycles)

    # SIMULATE
    # Every flop starts from a random value, so a flop that never shifts shows
    # as a wrong bit.
    simulated_cells = write_shift_netlist(design, work / "shift.v")
    print(f"{simulated_cells} of {len(design.cells)} cells take part in shifting")
    prepared = time.time()
    build_command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                     "--top-module", "scan_flush_bench", "-Mdir", str(work / "obj"), "-j", str(args.jobs),
                     "-CFLAGS", "-O0", str(work / "bench.v"), str(work / "cells.sv"), str(work / "shift.v")]
    result = subprocess.run(build_command, capture_output=True, text=True)
    Path(work, "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"Verilator could not build the bench, see {work}/build.log:\n{result.stderr[-2000:]}")
    compiled = time.time()
    result = subprocess.run([str(work / "obj" / "Vscan_flush_bench"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{args.seed}"], capture_output=True, text=True, cwd=work)
    Path(work, "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the simulation stopped, see {work}/simulation.log")
    simulated = time.time()

    # COMPARE
    observed = Path(work, "observed.txt").read_text().split()
    if len(observed) != cycles:
        fail(f"the simulation gave {len(observed)} of {cycles} cycles")
    failures = []
    for output, chain in sorted(chains.items(), key=lambda item: int(re.search(r"\d+", item[0]).group())):
        bit = int(re.search(r"\d+", output).group())
        length = len(chain["flops"])
        column = [row[len(row) - 1 - bit] for row in observed]
        bad = None
        for cycle in range(length - 1, 2 * length + EXTRA_BITS - 1):
            expected = str(stimulus[cycle - length + 1][bit])
            if column[cycle] != expected:
                bad = (cycle, expected, column[cycle])
                break
        if bad is None:
            print(f"chain {chain['input']}: {length + EXTRA_BITS} bits out unchanged after {length} flops")
            continue
        shifted = [delay for delay in range(1, cycles - EXTRA_BITS)
                   if all(column[cycle] == str(stimulus[cycle - delay + 1][bit])
                          for cycle in range(delay - 1, min(cycles, 2 * delay + EXTRA_BITS - 1)))]
        note = f", the pattern comes out after {shifted[0]} cycles" if shifted else ""
        failures.append(f"chain {chain['input']} ({length} flops): pattern bit {bad[0] - length + 1} "
                        f"came out as {bad[2]} for {bad[1]} in cycle {bad[0]}{note}")
    print(f"netlists and chains {prepared - started:.0f} s, build {compiled - prepared:.0f} s, "
          f"simulation {simulated - compiled:.0f} s, {cycles} shift cycles")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(failures[0])
    print(f"SCAN FLUSH PASS: {len(chains)} chains, {len(on_chain)} flops")


if __name__ == "__main__":
    main()
