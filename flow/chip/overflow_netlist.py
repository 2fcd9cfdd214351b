# Gate netlists for the overflow ECO

import json
import os
import re
import subprocess
from collections import defaultdict


class Failure(Exception):
    pass


def liberty_cells(path):
    """{cell: kind}, kind being sequential, tie0, tie1 or logic."""
    text = open(path, encoding="utf-8").read()
    starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
    kinds = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
            kinds[name] = "sequential"
        elif re.search(r"function\s*:\s*\"?1\"?\s*;", body):
            kinds[name] = "tie1"
        elif re.search(r"function\s*:\s*\"?0\"?\s*;", body):
            kinds[name] = "tie0"
        else:
            kinds[name] = "logic"
    return kinds


def liberty_functions(path):
    """{cell: {output pin: Python expression over its input pins}} for the combinational cells."""
    text = open(path, encoding="utf-8").read()
    starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
    functions = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M):
            continue
        pins = {}
        for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", body, re.S):
            pins[pin] = function.replace("!", "~").replace("*", "&").replace("+", "|")
        if pins:
            functions[name] = pins
    return functions


def register_key(name):
    """A register's name without the cell type that synthesis appends ($_DFF_PN0_, $_DFFE_PN0P_ ...)."""
    return name.split("$_", 1)[0]


def to_json(netlist, libraries, work, label):
    """Read a netlist with every cell a black box, and write it as Yosys JSON."""
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, f"{label}.json")
    reads = "; ".join(f"read_liberty -lib {library}" for library in libraries)
    script = f"{reads}; read_verilog {netlist}; hierarchy -top sezana_chip; write_json {path}"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{label}_json.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
    return path


class Netlist:
    """A flat netlist: bits are Yosys's numbers, or the strings 0, 1 and x."""

    def __init__(self, path, kinds):
        module = json.load(open(path))["modules"]["sezana_chip"]
        self.kinds = kinds
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.names = {name: value["bits"] for name, value in module["netnames"].items() if not value["hide_name"]}
        self.names_full = {name: value for name, value in module["netnames"].items() if not value["hide_name"]}
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, value in self.ports.items():
            if value["direction"] in ("input", "inout"):
                for index, bit in enumerate(value["bits"]):
                    self.drivers.setdefault(bit, ("port", port, index))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                if direction is None:
                    raise Failure(f"no direction for pin {pin} of {name} ({cell['type']})")
                for index, bit in enumerate(bits):
                    if direction == "output" or (direction == "inout" and bit not in self.drivers):
                        if direction == "output" and bit in self.drivers and self.drivers[bit][0] == "cell":
                            raise Failure(f"bit {bit} has two drivers, {self.drivers[bit][1]} and {name}")
                        self.drivers[bit] = ("cell", name, pin, index)
                    if direction in ("input", "inout"):
                        self.loads[bit].append((name, pin, index))
        self.registers = {}
        for name, cell in self.cells.items():
            if self.kind(name) == "sequential":
                key = register_key(name)
                if key in self.registers:
                    raise Failure(f"registers {self.registers[key]} and {name} have one name")
                self.registers[key] = name

    def kind(self, name):
        """sequential, tie0, tie1, logic or macro (no Liberty of the standard cells)."""
        return self.kinds.get(self.cells[name]["type"], "macro")

    def pin_key(self, name, pin, index):
        """The name of a cut point: a register's pin, a macro's pin bit."""
        if self.kind(name) == "sequential":
            return f"reg:{register_key(name)}/{pin}"
        width = len(self.cells[name]["connections"][pin])
        return f"inst:{name}/{pin}" + (f"[{index}]" if width > 1 else "")

    def source(self, bit):
        """What drives a bit at a cut: ('cut', key), ('const', 0 or 1), ('logic', cell) or ('none', None)."""
        if bit in ("0", "1"):
            return "const", int(bit)
        if bit not in self.drivers:
            return "none", None
        driver = self.drivers[bit]
        if driver[0] == "port":
            width = len(self.ports[driver[1]]["bits"])
            return "cut", f"port:{driver[1]}" + (f"[{driver[2]}]" if width > 1 else "")
        _, name, pin, index = driver
        kind = self.kind(name)
        if kind in ("tie0", "tie1"):
            return "const", int(kind == "tie1")
        if kind == "logic":
            return "logic", name
        return "cut", self.pin_key(name, pin, index)

    def endpoints(self):
        """{key: bit} for every register and macro input and every output port bit."""
        found = {}
        for name, cell in self.cells.items():
            if self.kind(name) in ("sequential", "macro"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] in ("input", "inout"):
                        for index, bit in enumerate(bits):
                            found[self.pin_key(name, pin, index)] = bit
        for port, value in self.ports.items():
            if value["direction"] in ("output", "inout"):
                for index, bit in enumerate(value["bits"]):
                    found[f"port:{port}" + (f"[{index}]" if len(value["bits"]) > 1 else "")] = bit
        return found

    def cone(self, bits, stops=None):
        """(logic cells, cut keys, constants, undriven bits) behind the given bits, up to the cuts and to any bit
        in stops, which maps it to a cut key of its own."""
        cells, cuts, constants, undriven = set(), set(), set(), set()
        stack = list(bits)
        seen = set()
        stops = stops or {}
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            kind, what = ("cut", stops[bit]) if bit in stops else self.source(bit)
            if kind == "cut":
                cuts.add(what)
            elif kind == "const":
                constants.add(what)
            elif kind == "none":
                undriven.add(bit)
            elif what not in cells:
                cells.add(what)
                cell = self.cells[what]
                for pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        stack.extend(pin_bits)
        return cells, cuts, constants, undriven

    def simulate(self, functions, inputs, width):
        """{bit: value} of every bit, each value a word of width random patterns, from {cut key: word}."""
        mask = (1 << width) - 1
        values = {"0": 0, "1": mask}
        compiled = {(cell, pin): compile(expression, f"{cell}.{pin}", "eval")
                    for cell, pins in functions.items() for pin, expression in pins.items()}

        def value(bit):
            stack = [bit]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                kind, what = self.source(top)
                if kind == "cut":
                    values[top] = inputs[what]
                elif kind == "const":
                    values[top] = mask * what
                elif kind == "none":
                    values[top] = 0
                else:
                    cell = self.cells[what]
                    pending = [other for pin, bits in cell["connections"].items()
                               if cell["port_directions"][pin] == "input" for other in bits if other not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    scope = {pin: values[bits[0]] for pin, bits in cell["connections"].items()
                             if cell["port_directions"][pin] == "input"}
                    for pin, bits in cell["connections"].items():
                        if cell["port_directions"][pin] == "output":
                            values[bits[0]] = eval(compiled[(cell["type"], pin)], {}, scope) & mask
                stack.pop()
            return values[bit]

        for name, cell in self.cells.items():
            if self.kind(name) == "logic":
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "output":
                        value(bits[0])
        return values

    def bit_names(self):
        """{bit: [names]} of the named nets, a bus bit as NAME[index]."""
        found = defaultdict(list)
        for name, value in self.names_full.items():
            bits = value["bits"]
            offset = int(value.get("offset", 0))
            upto = bool(value.get("upto", 0))
            for index, bit in enumerate(bits):
                if len(bits) == 1 and offset == 0:
                    found[bit].append(name)
                else:
                    found[bit].append(f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]")
        return found
