#!/usr/bin/env python3
# Scan shift simulation of the routed chip

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_NETLIST = "build/flow/chip/results/ihp-sg13g2/chip/eco/6_final.v"
PLANE_NETLIST = "build/flow/plane/results/ihp-sg13g2/plane/base/6_final.v"
COLORS = ["c", "m", "y", "k"]
BALANCE_LIMIT = 0.10

# Cells that pass a scan bit through unchanged or inverted
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*$|\$assign$")
INVERT_CELLS = re.compile(r"sg13g2_inv_\w+$")
# An AND or NAND gate passes a scan bit when its other input is the scan enable, as at the chip's scan outputs
GATE_CELLS = re.compile(r"sg13g2_and2_\w+$")
INVERTING_GATE_CELLS = re.compile(r"sg13g2_nand2_\w+$")
ENABLE_PORTS = {"SCAN_EN", "scan_en"}
PAD_CELLS = {"sg13g2_IOPadIn": ("pad", "p2c"), "sg13g2_IOPadOut4mA": ("c2p", "pad"),
             "sg13g2_IOPadOut16mA": ("c2p", "pad"), "sg13g2_IOPadOut30mA": ("c2p", "pad")}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SCAN_PORT = re.compile(r"(SCAN_OUT\[\d+\]|scan_out)$")
PHYSICAL_CELLS = re.compile(r"bondpad|fill|decap|tap|antenna|corner|filler", re.I)
SIMULATION_TIMEOUT = 1800


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    refs = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    return {
        "stdcell": os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(refs, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "io": os.path.join(refs, "sg13g2_io", "verilog", "sg13g2_io.v"),
        "sram": os.path.join(refs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
        "sram_core": os.path.join(refs, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    }


def say(message):
    print(message, flush=True)


class NetlistError(Exception):
    pass


# Structural Verilog reader

TOKEN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<attribute>\(\*.*?\*\))
  |(?P<directive>`[^\n]*)
  |(?P<escaped>\\\S+)
  |(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<punct>[()\[\]{}:;,.=#])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        raise NetlistError(f"{path}: cannot read past offset {position}")
    tokens.append(("end", "", len(text)))
    return tokens


def number_bits(text):
    """Bits of a Verilog number, most significant first."""
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        value = int(text)
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:]
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["1'bx" if digit == "x" else "1'bz"] * per_digit
            else:
                value = int(digit, 16)
                bits += ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(per_digit - 1, -1, -1)]
    else:
        value = int(digits)
        bits = ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(63, -1, -1)]
    width = int(size) if size else 32
    if len(bits) < width:
        fill = bits[0] if bits[0] in ("1'bx", "1'bz") else "1'b0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}: expected {value!r} at offset {token[2]}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise NetlistError(f"{self.path}: expected 'module', found {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} at offset {start}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return number_bits(value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def assignment(self, module):
        start = self.take("assign")[2]
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            right = right[-len(left):] if len(right) >= len(left) else ["1'b0"] * (len(left) - len(right)) + right
            for target, source in zip(left, right):
                alias = Instance("$assign", f"$assign:{target}", start)
                alias.pins = {"A": [source], "X": [target]}
                module.instances.append(alias)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        kind, cell, start = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        instance = Instance(cell, self.name(), start)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: instance {instance.name} connects pins by order")
            self.take(".")
            pin = self.name()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


def read_cell_pins(paths):
    """Pin directions and widths of every kit cell, from its Verilog model."""
    cells = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for item in declaration.finditer(match.group(2)):
                width = (int(item.group(3)), int(item.group(4))) if item.group(2) else None
                for pin in item.group(5).split(","):
                    pins[pin.strip()] = (item.group(1), width)
            cells[match.group(1)] = pins
    return cells


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, cells):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            if instance.cell == "$assign":
                pins = {"A": ("input", None), "X": ("output", None)}
            else:
                pins = cells.get(instance.cell)
            if pins is None:
                continue
            for pin, bits in instance.pins.items():
                direction, width = pins.get(pin, ("input", None))
                if instance.cell in PAD_CELLS:
                    direction = "output" if pin == PAD_CELLS[instance.cell][1] else "input"
                if width is None:
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    high, low = width
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)][-len(bits):]
                for name, bit in zip(names, bits):
                    if direction == "output":
                        self.drivers.setdefault(bit, []).append((instance, name))
                        self.outputs.setdefault(instance.name, {})[name] = bit
                    else:
                        self.loads.setdefault(bit, []).append((instance, name))
        self.port_bits = {}
        for port, direction in module.directions.items():
            for bit in module.bits_of(port):
                self.port_bits[bit] = direction

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def forward(self, bit):
        """Endpoints reached from a net bit through buffers, inverters and pads, with the inversion parity."""
        endpoints = []
        stack = [(bit, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.port_bits.get(net) == "output":
                endpoints.append(("port", net, parity))
            for instance, pin in self.loads.get(net, []):
                through = None
                if PASS_CELLS.match(instance.cell) and pin == "A":
                    through = (self.outputs[instance.name].get("X"), parity)
                elif INVERT_CELLS.match(instance.cell) and pin == "A":
                    through = (self.outputs[instance.name].get("Y"), parity ^ 1)
                elif GATE_CELLS.match(instance.cell) and pin in ("A", "B") and self.enabled_by(instance, pin):
                    through = (self.outputs[instance.name].get("X"), parity)
                elif INVERTING_GATE_CELLS.match(instance.cell) and pin in ("A", "B") and self.enabled_by(instance, pin):
                    through = (self.outputs[instance.name].get("Y"), parity ^ 1)
                elif instance.cell in PAD_CELLS and pin == PAD_CELLS[instance.cell][0]:
                    through = (self.pin_bit(instance, PAD_CELLS[instance.cell][1]), parity)
                if through and through[0] is not None:
                    stack.append(through)
                else:
                    endpoints.append((instance, pin, parity))
        return endpoints

    def enabled_by(self, instance, pin):
        """Whether the gate's other input comes straight from the scan enable port."""
        other = self.pin_bit(instance, "B" if pin == "A" else "A")
        if other is None:
            return False
        source, where, parity = self.backward(other)
        return source == "port" and display(where) in ENABLE_PORTS and parity == 0

    def backward(self, bit):
        """The source of a net bit behind buffers, inverters and pads: (instance or 'port', pin or bit, parity)."""
        parity = 0
        for _ in range(10000):
            drivers = self.drivers.get(bit, [])
            if not drivers:
                return ("port" if self.port_bits.get(bit) == "input" else None, bit, parity)
            if len(drivers) > 1:
                return ("multiple", bit, parity)
            instance, pin = drivers[0]
            if PASS_CELLS.match(instance.cell):
                bit = self.pin_bit(instance, "A")
            elif INVERT_CELLS.match(instance.cell):
                bit = self.pin_bit(instance, "A")
                parity ^= 1
            elif instance.cell in PAD_CELLS and pin == PAD_CELLS[instance.cell][1]:
                bit = self.pin_bit(instance, PAD_CELLS[instance.cell][0])
            else:
                return (instance, pin, parity)
            if bit is None:
                return (None, bit, parity)
        return (None, bit, parity)


def display(name):
    return name[1:] if name.startswith("\\") else name


# Chain tracing

def scan_flops(module):
    return [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]


def next_links(graph, bit, plane_cell):
    links = []
    for endpoint in graph.forward(bit):
        where, pin, parity = endpoint
        if where == "port":
            if SCAN_PORT.match(pin):
                links.append(endpoint)
        elif SCAN_FLOP.match(where.cell) and pin == "SCD":
            links.append(endpoint)
        elif where.cell == plane_cell and pin == "scan_in":
            links.append(endpoint)
    return links


def flop_output(graph, flop):
    outputs = graph.outputs.get(flop.name, {})
    if "Q" in outputs:
        return outputs["Q"], 0
    if "Q_N" in outputs:
        return outputs["Q_N"], 1
    return None, 0


def trace(graph, start, finish, plane_cell=None, plane_chain=None):
    """Follow one chain from an input port bit to an output port bit."""
    flops = []
    planes = []
    parity = 0
    bit = start
    seen = set()
    problems = []
    while True:
        links = next_links(graph, bit, plane_cell)
        if not links:
            last = flop_name(flops[-1]) if flops else display(start)
            problems.append(f"the chain stops after {last}: its output reaches no scan input")
            break
        if len(links) > 1:
            names = [display(where.name) if where != "port" else display(pin) for where, pin, _ in links]
            problems.append(f"the chain forks at {display(bit)} into {', '.join(names[:4])}")
            break
        where, pin, step = links[0]
        parity ^= step
        if where == "port":
            if pin != finish:
                problems.append(f"the chain ends at {display(pin)}, not at {display(finish)}")
            break
        if where.name in seen:
            problems.append(f"the chain loops back to {display(where.name)}")
            break
        seen.add(where.name)
        if where.cell == plane_cell:
            planes.append(where.name)
            flops.extend((where.name, flop) for flop in plane_chain["flops"])
            parity ^= plane_chain["parity"]
            bit = graph.pin_bit(where, "scan_out")
        else:
            flops.append(where)
            bit, step = flop_output(graph, where)
            parity ^= step
        if bit is None:
            problems.append(f"{display(where.name)} has no connected scan output")
            break
    return {"flops": flops, "planes": planes, "parity": parity, "problems": problems, "complete": not problems}


def enable_problems(graph, flops, enable_port):
    """Chain flops whose SCE pin does not come from the scan enable port."""
    wrong = []
    for flop in flops:
        bit = graph.pin_bit(flop, "SCE")
        source, where, parity = graph.backward(bit) if bit else (None, None, 0)
        if source != "port" or where != enable_port or parity:
            wrong.append(display(flop.name))
    if not wrong:
        return []
    return [f"{len(wrong)} chain flops have SCE driven by something other than {enable_port}, e.g. {wrong[0]}"]


def trace_design(chip_path, plane_path):
    paths = kit_paths()
    cells = read_cell_pins([paths["stdcell"], paths["io"], paths["sram"]])
    say(f"scan: reading {plane_path}")
    plane_modules = read_netlist(plane_path)
    if "ret_plane" not in plane_modules:
        raise NetlistError(f"{plane_path} has no module ret_plane")
    plane = plane_modules["ret_plane"]
    plane_graph = Connectivity(plane, cells)
    say(f"scan: reading {chip_path}")
    chip_modules = read_netlist(chip_path)
    if "sezana_chip" not in chip_modules:
        raise NetlistError(f"{chip_path} has no module sezana_chip")
    chip = chip_modules["sezana_chip"]
    cells["ret_plane"] = {port: (direction, plane.ranges.get(port)) for port, direction in plane.directions.items()}
    chip_graph = Connectivity(chip, cells)

    problems = []
    plane_chain = trace(plane_graph, "scan_in", "scan_out")
    problems += [f"ret_plane: {problem}" for problem in plane_chain["problems"]]
    plane_flops = scan_flops(plane)
    problems += [f"ret_plane: {problem}" for problem in enable_problems(plane_graph, plane_chain["flops"], "scan_en")]
    outside = len(plane_flops) - len(plane_chain["flops"])
    if outside:
        problems.append(f"ret_plane: {outside} scan flops are on no chain")

    chains = []
    on_chains = set()
    for index, color in enumerate(COLORS):
        chain = trace(chip_graph, f"SCAN_IN[{index}]", f"SCAN_OUT[{index}]", "ret_plane", plane_chain)
        top = [flop for flop in chain["flops"] if isinstance(flop, Instance)]
        on_chains.update(flop.name for flop in top)
        chain["top"] = len(top)
        chain["plane"] = len(chain["flops"]) - len(top)
        chain["length"] = len(chain["flops"])
        chain["problems"] += enable_problems(chip_graph, top, "SCAN_EN")
        if chain["planes"] != [f"u_plane_{color}"]:
            found = ", ".join(chain["planes"]) or "no plane"
            chain["problems"].append(f"the chain passes {found}, not u_plane_{color} alone")
        if chain["flops"]:
            last_name = flop_name(chain["flops"][-1])
            chain["last"] = last_name
            if "first_stage" in last_name:
                chain["problems"].append(f"the chain ends on a synchronizer first stage ({last_name})")
        else:
            chain["last"] = "none"
        problems += [f"chain {index}: {problem}" for problem in chain["problems"]]
        chains.append(chain)
    outside = [flop for flop in scan_flops(chip) if flop.name not in on_chains]
    held = [flop for flop in outside if tied_low(chip_graph, flop)]
    loose = [flop for flop in outside if flop not in held]
    if loose:
        problems.append(f"sezana_chip: {len(loose)} scan flops are on no chain and not held out of shift, "
                        f"e.g. {display(loose[0].name)}")
    return {"chains": chains, "plane": plane_chain, "problems": problems, "modules": [chip, plane],
            "held": [display(flop.name) for flop in held]}


def tied_low(graph, flop):
    """Whether a flop's scan data and scan enable both come from a tie-low cell, which keeps it out of shift."""
    for pin in ("SCD", "SCE"):
        bit = graph.pin_bit(flop, pin)
        source = graph.backward(bit)[0] if bit else None
        if not isinstance(source, Instance) or not re.match(r"sg13g2_tielo$", source.cell):
            return False
    return True


def flop_name(flop):
    if isinstance(flop, tuple):
        return f"{flop[0]}/{display(flop[1].name)}"
    return display(flop.name)


def balance_of(chains):
    lengths = [chain["length"] for chain in chains]
    if not lengths or max(lengths) == 0:
        return 1.0
    return (max(lengths) - min(lengths)) / max(lengths)


# Simulation models

def prepare_models(folder, modules):
    """Write run-time copies of the kit models that Icarus can use, and stubs for physical-only cells."""
    paths = kit_paths()
    os.makedirs(folder, exist_ok=True)
    with open(paths["stdcell"]) as handle:
        stdcell = handle.read()

    # Remove timing checks and use the pins themselves in place of their delayed copies
    stdcell = re.sub(r"\bspecify\b.*?\bendspecify\b", "", stdcell, flags=re.S)
    stdcell = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", stdcell, flags=re.M)
    stdcell = re.sub(r"\bdelayed_(\w+)", r"\1", stdcell)

    # Give every flop output 100 ps of delay, because with a zero-delay clock tree a flop on a later branch
    # of the same edge would otherwise take the new value of its neighbour and the chain would lose bits
    def delay_flop(match):
        body = match.group(0)
        if "ihp_dff" in body:
            body = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #(0.1) (\1,", body)
        return body

    stdcell = re.sub(r"\bmodule\b.*?\bendmodule\b", delay_flop, stdcell, flags=re.S)
    with open(os.path.join(folder, "sg13g2_stdcell.v"), "w") as handle:
        handle.write("// Kit standard cells without timing checks, flop outputs delayed by 100 ps "
                     "(written by scripts/scan_shift.py)\n")
        handle.write(stdcell)
    with open(paths["io"]) as handle:
        io = re.sub(r"\bspecify\b.*?\bendspecify\b", "", handle.read(), flags=re.S)
    with open(os.path.join(folder, "sg13g2_io.v"), "w") as handle:
        handle.write("// Kit pad cells without timing (written by scripts/scan_shift.py)\n")
        handle.write(io)
    shutil.copyfile(paths["udp"], os.path.join(folder, "sg13g2_udp.v"))

    # Stub the physical-only cells that have no model
    known = set(read_cell_pins([os.path.join(folder, "sg13g2_stdcell.v"), os.path.join(folder, "sg13g2_io.v"),
                                paths["sram"]]))
    known.update(["ret_plane", "sezana_chip", "$assign"])
    missing = {}
    for module in modules:
        for instance in module.instances:
            if instance.cell not in known:
                missing.setdefault(instance.cell, set()).update(instance.pins)
    with open(os.path.join(folder, "stubs.v"), "w") as handle:
        handle.write("// Physical-only cells without function (written by scripts/scan_shift.py)\n")
        for cell, pins in sorted(missing.items()):
            if PHYSICAL_CELLS.search(cell):
                handle.write(f"module {cell} ({', '.join(sorted(pins))});\n")
                handle.writelines(f"  inout {pin};\n" for pin in sorted(pins))
                handle.write("endmodule\n")
    with open(os.path.join(folder, "timescale.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
    names = ("timescale.v", "sg13g2_udp.v", "sg13g2_stdcell.v", "sg13g2_io.v", "stubs.v")
    files = [os.path.join(folder, name) for name in names]
    problems = [f"no simulation model for cell {cell}" for cell in sorted(missing)
                if not PHYSICAL_CELLS.search(cell)]
    return files + [paths["sram"], paths["sram_core"]], problems


def run(command, log_path, cwd):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            code = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=SIMULATION_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {SIMULATION_TIMEOUT} s\n")
            code = -1
    with open(log_path) as log:
        return code, log.read()


def simulate(files, top, testbench, plusargs, folder, label):
    """Compile with Icarus and run; return (return code, simulation output)."""
    binary = os.path.join(folder, f"{label}.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", top] + files + [testbench]
    started = time.time()
    say(f"{label}: compiling with Icarus")
    code, output = run(compile_command, os.path.join(folder, f"{label}.compile.log"), ROOT)
    if code:
        say(output[-3000:])
        return code, "", time.time() - started
    say(f"{label}: simulating")
    code, output = run(["vvp", "-n", binary] + plusargs, os.path.join(folder, f"{label}.sim.log"), ROOT)
    return code, output, time.time() - started


# Netlist copies for the negative tests

def edit_pin(text, instance, pin, value):
    """Reconnect one pin of one instance in netlist text."""
    block = text[instance.start:instance.end]
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    if not pattern.search(block):
        raise NetlistError(f"{display(instance.name)} has no pin {pin}")
    block = pattern.sub(f".{pin}({value})", block, count=1)
    return text[:instance.start] + block + text[instance.end:]


# Main check

def check(chip_path, plane_path, folder, seed):
    started = time.time()
    os.makedirs(folder, exist_ok=True)
    lines = []
    failures = []

    design = trace_design(chip_path, plane_path)
    chains = design["chains"]
    for index, chain in enumerate(chains):
        line = (f"chain {index} (SCAN_IN[{index}] to SCAN_OUT[{index}]): {chain['length']} flops, "
                f"{chain['top']} top and {chain['plane']} in {', '.join(chain['planes']) or 'no plane'}, "
                f"{'inverting' if chain['parity'] else 'not inverting'}, last flop {chain['last']}")
        say(f"scan: {line}")
        lines.append(line)
    balance = balance_of(chains)
    lengths = [chain["length"] for chain in chains]
    line = (f"balance: (max - min) / max = ({max(lengths)} - {min(lengths)}) / {max(lengths)} = {100 * balance:.1f}% "
            f"(limit {100 * BALANCE_LIMIT:.0f}%)")
    say(f"scan: {line}")
    lines.append(line)
    if balance > BALANCE_LIMIT:
        failures.append(f"the chains are out of balance by {100 * balance:.1f}%")
    failures += design["problems"]
    if design["held"]:
        line = (f"held out of shift (scan data and enable tied low): {len(design['held'])} flops, "
                f"{', '.join(design['held'])}")
        say(f"scan: {line}")
        lines.append(line)

    # Simulate the shift through all four chains at once
    models, model_problems = prepare_models(os.path.join(folder, "models"), design["modules"])
    failures += model_problems
    stuck = {}
    simulation_seconds = 0.0
    if model_problems:
        failures.append("the shift was not simulated, because a cell has no model")
    elif not all(chain["complete"] for chain in chains):
        failures.append("the shift was not simulated, because a chain does not run from its SCAN_IN to its SCAN_OUT")
    else:
        plusargs = [f"+seed={seed}"]
        for index, chain in enumerate(chains):
            plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={chain['parity']}"]
        testbench = os.path.join(ROOT, "tb", "scan_chip_tb.sv")
        code, output, simulation_seconds = simulate(models + [plane_path, chip_path], "scan_chip_tb", testbench,
                                                    plusargs, folder, "scan")
        results = [line for line in output.splitlines() if line.startswith(("chain ", "SCAN ", "mismatch"))]
        lines += results
        for line in results:
            if line.startswith("chain "):
                say(f"scan: {line}")

        # Name the flop that holds a constant: SCAN_OUT becomes known once the flops behind it are filled
        for match in re.finditer(r"^chain (\d+): length (\d+), first known at cycle (-?\d+)", output, re.M):
            index, length, known = (int(value) for value in match.groups())
            if 0 <= known < length:
                name = flop_name(chains[index]["flops"][length - known - 1])
                stuck[index] = name
                failures.append(f"chain {index}: SCAN_OUT is known after {known} of {length} shifts, so flop "
                                f"{length - known} ({name}) holds a constant while shifting")
            elif known != length:
                failures.append(f"chain {index}: SCAN_OUT is still unknown after {length} shifts "
                                f"(first known at {known})")
        verdicts = [line for line in output.splitlines() if line.startswith("SCAN ")]
        if code or verdicts != ["SCAN PASS"]:
            failures.append(f"the shift simulation failed (exit {code}, {verdicts[-1] if verdicts else 'no verdict'})")
    elapsed = time.time() - started

    lines.append(f"simulation {simulation_seconds:.0f} s, whole check {elapsed:.0f} s")
    verdict = "PASS" if not failures else "FAIL"
    with open(os.path.join(folder, "report.txt"), "w") as report:
        report.write(f"Scan shift check: {verdict}\n\n")
        report.write(f"chip netlist  {chip_path}\nplane netlist {plane_path}\nseed {seed}\n\n")
        report.write("\n".join(lines) + "\n")
        if failures:
            report.write("\nfailures:\n" + "\n".join(f"  {failure}" for failure in failures) + "\n")
    for failure in failures:
        say(f"scan: FAIL: {failure}")
    say(f"scan: {verdict} ({elapsed:.0f} s), report in {os.path.relpath(os.path.join(folder, 'report.txt'), ROOT)}")
    return not failures, {"failures": failures, "stuck": stuck}


def self_test(chip_path, plane_path, folder, seed):
    """Break copies of the netlists in two ways and require the check to find each fault."""
    os.makedirs(folder, exist_ok=True)
    design = trace_design(chip_path, plane_path)
    chains = design["chains"]
    top = [flop for flop in chains[0]["flops"] if isinstance(flop, Instance)]
    plane_flops = design["plane"]["flops"]
    if not all(chain["complete"] for chain in chains) or len(top) < 3 or len(plane_flops) < 4:
        say("self-test: FAIL: the netlists must trace into four whole chains with top and plane flops")
        return False
    outcomes = []

    # Cut chain 0 in its top share by tying one scan data input low
    victim = top[len(top) // 2]
    previous = top[len(top) // 2 - 1]
    with open(chip_path) as handle:
        text = handle.read()
    cut_path = os.path.join(folder, "chip_cut.v")
    with open(cut_path, "w") as handle:
        handle.write(edit_pin(text, victim, "SCD", "1'b0"))
    say(f"self-test: cutting chain 0 at {display(victim.name)} (SCD tied low) in {os.path.relpath(cut_path, ROOT)}")
    passed, details = check(cut_path, plane_path, os.path.join(folder, "cut"), seed)
    expected = f"chain 0: the chain stops after {display(previous.name)}"
    found = any(expected in failure for failure in details["failures"])
    outcomes.append((f"chain 0 cut at {display(victim.name)}", not passed and found))

    # Hold a plane flop near SCAN_OUT in reset, which the tracing cannot see but the shift must
    victim = plane_flops[-3]
    with open(plane_path) as handle:
        text = handle.read()
    stuck_path = os.path.join(folder, "plane_stuck.v")
    with open(stuck_path, "w") as handle:
        handle.write(edit_pin(text, victim, "RESET_B", "1'b0"))
    say(f"self-test: holding plane flop {display(victim.name)} in reset in {os.path.relpath(stuck_path, ROOT)}")
    passed, details = check(chip_path, stuck_path, os.path.join(folder, "stuck"), seed)
    named = all(details["stuck"].get(index) == f"u_plane_{color}/{display(victim.name)}"
                for index, color in enumerate(COLORS))
    outcomes.append((f"plane flop {display(victim.name)} held in reset", not passed and named))

    lines = [f"{name}: {'detected' if detected else 'NOT DETECTED'}" for name, detected in outcomes]
    for line in lines:
        say(f"self-test: {line}")
    ok = all(detected for _, detected in outcomes)
    with open(os.path.join(folder, "report.txt"), "w") as report:
        report.write(f"Scan shift self-test: {'PASS' if ok else 'FAIL'}\n\n" + "\n".join(lines) + "\n")
    say(f"self-test: {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    parser = argparse.ArgumentParser(
        description="Trace the four scan chains of the routed chip and shift patterns through them in Icarus.",
        usage="%(prog)s [--chip NETLIST] [--plane NETLIST] [--out FOLDER] [--seed N] [--self-test]")
    parser.add_argument("--chip", metavar="NETLIST", help=f"chip netlist (default {CHIP_NETLIST})")
    parser.add_argument("--plane", metavar="NETLIST", help=f"plane netlist (default {PLANE_NETLIST})")
    parser.add_argument("--out", metavar="FOLDER", help="output folder (default build/sim3/scan)")
    parser.add_argument("--seed", type=int, default=1, metavar="N",
                        help="seed of the pseudo-random pattern (default 1)")
    parser.add_argument("--self-test", action="store_true",
                        help="break copies of the netlist and require the check to fail on each")
    args = parser.parse_args()
    chip = os.path.abspath(args.chip or os.path.join(ROOT, CHIP_NETLIST))
    plane = os.path.abspath(args.plane or os.path.join(ROOT, PLANE_NETLIST))
    folder = os.path.abspath(args.out or os.path.join(ROOT, "build/sim3/scan"))
    for path in (chip, plane):
        if not os.path.isfile(path):
            say(f"scan: FAIL: no netlist {path}")
            return 1
    try:
        if args.self_test:
            return 0 if self_test(chip, plane, os.path.join(folder, "self_test"), args.seed) else 1
        passed, _ = check(chip, plane, folder, args.seed)
        return 0 if passed else 1
    except NetlistError as error:
        say(f"scan: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
