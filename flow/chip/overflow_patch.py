#!/usr/bin/env python3
# Functional patch of the routed chip

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from overflow_netlist import Failure, Netlist, liberty_cells, register_key  # noqa: E402

FANOUT_LIMIT = 8
DIODE = "sg13g2_antennanp"


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Database:
    """The routed chip, as overflow_dump.tcl writes it."""

    def __init__(self, path, kinds, fill):
        self.kinds, self.fill = kinds, set(fill)
        self.masters, self.insts, self.pins, self.ports = {}, {}, {}, {}
        self.inst_pins = defaultdict(dict)
        self.driver, self.loads, self.nets = {}, defaultdict(list), {}
        for line in open(path, encoding="utf-8"):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "U":
                self.units = int(fields[1])
            elif fields[0] == "M":
                self.masters[fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
            elif fields[0] == "I":
                name, master, status, orient = fields[1:5]
                box = tuple(int(value) for value in fields[5:9])
                self.insts[name] = {"master": master, "status": status, "orient": orient, "box": box}
            elif fields[0] == "P":
                inst, pin, net, direction, x, y = fields[1:7]
                self.pins[(inst, pin)] = (net, direction, (int(x), int(y)))
                self.inst_pins[inst][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            elif fields[0] == "N":
                self.nets[fields[1]] = fields[2]
            elif fields[0] == "B":
                port, net, direction = fields[1:4]
                self.ports[port] = (net, direction)
                if net and direction == "OUTPUT":
                    self.loads[net].append(("PORT", port))
                elif net:
                    self.driver.setdefault(net, ("PORT", port))
        self.by_plain = {plain(name): name for name in self.insts}
        self.registers = {}
        for name, inst in self.insts.items():
            if self.kinds.get(inst["master"]) == "sequential":
                self.registers[register_key(plain(name))] = name

    def kind(self, name):
        master = self.insts[name]["master"]
        if master in self.fill:
            return "fill"
        if master == DIODE:
            return "diode"
        if self.masters[master][0] != "CORE":
            return "macro"
        return self.kinds.get(master, "other")

    def centre(self, name):
        x0, y0, x1, y1 = self.insts[name]["box"]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def pin_place(self, inst, pin):
        if inst == "PORT":
            return None
        return self.pins[(inst, pin)][2]

    def fanout(self, net):
        return sum(1 for inst, _ in self.loads[net] if inst == "PORT" or self.kind(inst) != "diode")

    def root(self, net):
        """The net ahead of any buffers that drive this one."""
        while self.driver.get(net, ("PORT", ""))[0] != "PORT" and self.is_buffer(self.driver[net][0]):
            net = self.inst_pins[self.driver[net][0]]["A"]
        return net

    def is_buffer(self, inst):
        return inst != "PORT" and self.insts[inst]["master"].startswith("sg13g2_buf_")

    def buffered(self, net):
        """The net and every net behind buffers from it, each with its depth."""
        found, stack = {}, [(net, 0)]
        while stack:
            current, depth = stack.pop()
            if current in found:
                continue
            found[current] = depth
            for inst, pin in self.loads[current]:
                if self.is_buffer(inst):
                    stack.extend((other, depth + 1) for other in [self.inst_pins[inst].get("X")] if other)
        return found

    def clock_cells(self):
        """Logic cells between the clock pads and the clock pins of registers, clock gates and macros."""
        stack = [net for (inst, pin), (net, direction, _) in self.pins.items()
                 if direction == "INPUT" and pin in ("CLK", "clk", "GATE") and self.kind(inst) in ("sequential", "macro")]
        cells, seen = set(), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            inst = self.driver.get(net, ("PORT", None))[0]
            if inst != "PORT" and self.kind(inst) == "logic":
                cells.add(inst)
                stack.extend(other for pin, other in self.inst_pins[inst].items() if self.pins[(inst, pin)][1] == "INPUT")
        return cells


class Patch:
    def __init__(self, database, patched, compare, args):
        self.db, self.nl, self.args = database, patched, args
        self.compare = compare
        self.units = database.units
        self.new_insts = {}      # name: {"master", "pins": {pin: net}, "at": (x, y), "role"}
        self.new_nets = set()
        self.reconnect = []      # (inst, pin, old net, new net)
        self.extra_loads = defaultdict(int)
        self.rewired = set()     # release cells whose endpoint pins the patch rewires
        self.moved = set()       # release load pins handed to a split buffer
        self.splits, self.splits_room = {}, {}
        self.clock_nets, self.pin_at = {}, {}
        self.clock_joins = []
        self.touched = set()
        self.notes = []
        self.counter = 0

    def fresh(self, stem):
        self.counter += 1
        return f"overflow_{stem}_{self.counter}"

    # Map a cut of the patched netlist to the net that carries it in the database
    def source(self, bit):
        return ("cut", self.stops[bit]) if bit in self.stops else self.nl.source(bit)

    def cut_net(self, key):
        kind, rest = key.split(":", 1)
        if kind == "net":
            return rest
        if kind == "reg":
            register, pin = rest.rsplit("/", 1)
            if register in self.compare["new_registers"]:
                return self.new_register_net(register, pin)
            name = self.db.registers.get(register)
            if name is None:
                raise Failure(f"register {register} is read by the patch but is not in the database")
            net = self.db.inst_pins[name].get(pin)
            if net is None:
                raise Failure(f"{name}/{pin} is read by the patch but drives no net in the database")
            return net
        if kind == "inst":
            inst, pin = rest.split("/", 1)
            name = self.db.by_plain.get(inst)
            net = self.db.inst_pins[name].get(escaped(pin), self.db.inst_pins[name].get(pin)) if name else None
            if net is None:
                raise Failure(f"{inst}/{pin} is read by the patch but has no net in the database")
            return net
        net = self.db.ports.get(escaped(rest), self.db.ports.get(rest, ("", "")))[0]
        if not net:
            raise Failure(f"port {rest} is read by the patch but has no net in the database")
        return net

    def new_register_net(self, register, pin):
        name = escaped(self.compare["new_registers"][register])
        net = self.new_insts[name]["pins"].get(pin)
        if net is None:
            net = self.fresh("net")
            self.new_nets.add(net)
            self.new_insts[name]["pins"][pin] = net
        return net

    def build(self):
        nl, db = self.nl, self.db

        # New registers keep their names, as plain flops outside the scan chains
        for register, cell_name in self.compare["new_registers"].items():
            cell = nl.cells[cell_name]
            self.new_insts[escaped(cell_name)] = {"master": cell["type"], "pins": {}, "role": "register",
                                                 "register": register}

        # Endpoints to drive from the patched netlist: (database inst, pin, patched bit)
        ends = []
        for register, pins in self.compare["changed_registers"].items():
            name = db.registers.get(register)
            if name is None:
                raise Failure(f"changed register {register} is not in the database")
            for pin in pins:
                if pin not in ("D", "RESET_B"):
                    raise Failure(f"{register}/{pin} differs; only D and RESET_B are rewired")
                bit = nl.cells[nl.registers[register]]["connections"][pin][0]
                ends.append((name, pin, bit))
        for key in self.compare["changed_endpoints"]:
            kind, rest = key.split(":", 1)
            if kind != "inst":
                raise Failure(f"{key} differs; output ports are driven through pads and can't change")
            inst, pin = rest.split("/", 1)
            name = db.by_plain.get(inst)
            if name is None:
                raise Failure(f"{inst} is not in the database")
            base, _, index = pin.partition("[")
            bit = nl.cells[inst]["connections"][base][int(index[:-1]) if index else 0]
            ends.append((name, escaped(pin) if (name, escaped(pin)) in db.pins else pin, bit))
        shared = {}  # new register pin: the net of an existing register's same pin on the same bit
        for register, cell_name in self.compare["new_registers"].items():
            cell = nl.cells[cell_name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "input":
                    continue
                twin = self.twin_register(cell_name, pin, bits[0])
                if twin is not None:
                    shared[(escaped(cell_name), pin)] = db.inst_pins[twin][pin]
                elif pin == "CLK":
                    raise Failure(f"no register of the release shares the clock of {register}")
                else:
                    ends.append((escaped(cell_name), pin, bits[0]))

        # Copy the cones: every logic cell behind the endpoints, up to registers, macros, pads and ties
        self.stops = {}
        for bit, names in self.compare["reuse"].items():
            for name in names:
                if escaped(name) in db.nets and escaped(name) in db.driver:
                    self.stops[int(bit)] = f"net:{escaped(name)}"
                    break
        cells, cuts, constants, undriven = nl.cone([bit for _, _, bit in ends], self.stops)
        if undriven:
            raise Failure(f"{len(undriven)} undriven bits in the patched cones")
        copies = {name: self.fresh("cell") for name in sorted(cells)}
        bit_net = {}
        for name in sorted(cells):
            cell = nl.cells[name]
            pins = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    net = self.fresh("net")
                    self.new_nets.add(net)
                    bit_net[bits[0]] = net
                    pins[pin] = net
            self.new_insts[copies[name]] = {"master": cell["type"], "pins": pins, "role": "logic"}
        print(f"overflow_patch: {len(cells)} logic cells copied from the patched netlist, reading {len(cuts)} cuts, "
              f"{sum(cut.startswith('net:') for cut in cuts)} of them release nets proved equal")

        # Loads still to connect: (new or database inst, pin, patched bit)
        wanted = []
        for name in sorted(cells):
            cell = nl.cells[name]
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    wanted.append((copies[name], pin, bits[0]))
        wanted += ends

        # Place the new cells where their fixed connections pull them
        self.place(wanted, bit_net, shared)

        # Connect every load: to a copied cell, to a tie of its own, or to a net that carries the cut
        for inst, pin, bit in wanted:
            kind, what = self.source(bit)
            if kind == "logic":
                net = bit_net[bit]
            elif kind == "const":
                net = self.add_tie(inst, what)
            else:
                net = self.choose(self.cut_net(what), self.at(inst, pin))
            self.connect(inst, pin, net)
        for (inst, pin), net in sorted(shared.items()):
            if pin == "CLK":
                net = self.clock_nets[inst]
            else:
                net = self.choose(db.root(net), self.at(inst, pin))
            self.connect(inst, pin, net)

    def twin_register(self, cell_name, pin, bit):
        """A register of the release whose same pin is on the same bit of the patched netlist."""
        for other, other_pin, _ in self.nl.loads.get(bit, []):
            if other_pin != pin or other == cell_name or self.nl.kind(other) != "sequential":
                continue
            key = register_key(other)
            if key in self.db.registers and key not in self.compare["new_registers"]:
                return self.db.registers[key]
        return None

    def at(self, inst, pin):
        if inst in self.new_insts:
            return self.new_insts[inst]["at"]
        return self.db.pin_place(inst, pin)

    def connect(self, inst, pin, net):
        if inst in self.new_insts:
            self.new_insts[inst]["pins"][pin] = net
        else:
            old = self.db.inst_pins[inst].get(pin)
            self.reconnect.append((inst, pin, old, net))
            self.rewired.add(inst)
            if old:
                self.touched.add(old)
        if net in self.splits_room:
            self.splits_room[net] -= 1
        elif pin == "CLK" and self.clock_nets.get(inst) == net:
            self.touched.add(net)
        elif net not in self.new_nets:
            self.extra_loads[net] += 1
            self.touched.add(net)

    def add_tie(self, inst, value):
        name = self.fresh("tie")
        net = self.fresh("net")
        self.new_nets.add(net)
        master, pin = ("sg13g2_tiehi", "L_HI") if value else ("sg13g2_tielo", "L_LO")
        x, y = self.new_insts[inst]["at"] if inst in self.new_insts else self.db.centre(inst)
        self.new_insts[name] = {"master": master, "pins": {pin: net}, "role": "tie", "at": (x, y)}
        return net

    def room(self, net):
        return FANOUT_LIMIT - self.db.fanout(net) - self.extra_loads[net]

    def distance(self, net, place):
        points = [self.db.pin_place(inst, pin) for inst, pin in self.db.loads[net] + [self.db.driver.get(net, ("PORT", ""))]]
        points = [point for point in points if point]
        if not points:
            return 0.0
        return min(abs(x - place[0]) + abs(y - place[1]) for x, y in points) / self.units

    def choose(self, root, place):
        """The nearest net with room among those that carry the root's signal through buffers."""
        if root in self.new_nets:
            return root
        root = self.db.root(root)
        family = self.db.buffered(root)
        options = [(self.distance(net, place), net) for net in family if self.room(net) > 0]
        options += [((abs(x - place[0]) + abs(y - place[1])) / self.units, net) for net, (x, y) in self.splits.get(root, [])
                    if self.splits_room[net] > 0]
        if options:
            return min(options)[1]
        return self.split(root, family, place)

    def split(self, root, family, place):
        """Every net that carries the signal has its fanout already: hand the release load nearest the new one
        to a new buffer on the nearest net, and let the new load share that buffer. Scan pins are never handed over."""
        db = self.db
        net = min(family, key=lambda net: (self.distance(net, place), net))
        loads = [(inst, pin) for inst, pin in db.loads[net] if inst != "PORT" and db.kind(inst) in ("logic", "sequential")
                 and pin not in ("SCD", "SCE") and (inst, pin) not in self.moved]
        if not loads:
            raise Failure(f"{net} is full and has no load to hand to a buffer")
        inst, pin = min(loads, key=lambda load: (abs(db.pin_place(*load)[0] - place[0]) + abs(db.pin_place(*load)[1] - place[1]), load))
        buffer, output = self.fresh("split"), self.fresh("net")
        self.new_nets.add(output)
        self.new_insts[buffer] = {"master": self.args.split_buffer, "pins": {"A": net, "X": output}, "role": "split",
                                  "at": place}
        self.touched.add(net)
        self.moved.add((inst, pin))
        self.reconnect.append((inst, pin, net, output))
        self.splits.setdefault(root, []).append((output, place))
        self.splits_room[output] = FANOUT_LIMIT - 1
        self.notes.append(f"every net that carries {root} has {FANOUT_LIMIT} loads: {inst}/{pin} moves from {net} "
                          f"to the new buffer {buffer}, which also takes the new load")
        return output

    def join_clock(self, inst, reference):
        """Put a new register on the nearest leaf of its clock tree that has room. Where no leaf has room, a net
        one level up takes it, which adds no buffer either; one over the reach from the register's data is pinned
        beside that net's nearest sink."""
        db = self.db
        root = db.root(reference)
        family = db.buffered(root)
        place = self.new_insts[inst]["at"]
        open_nets = [net for net in family if self.room(net) > 0 and family[net] > 0
                     and not any(db.kind(load) == "macro" for load, _ in db.loads[net] if load != "PORT")]
        leaves = [net for net in open_nets if any(db.kind(load) == "sequential" for load, _ in db.loads[net] if load != "PORT")]
        deepest = max(family.values())
        branches = [net for net in open_nets if family[net] == deepest - 1 or net in leaves]
        candidates = leaves or branches
        if not candidates:
            raise Failure(f"no net of the clock tree under {root} has room for {inst}")
        net = min(candidates, key=lambda net: (self.distance(net, place), net))
        kind = "leaf" if net in leaves else "branch"
        reach = self.distance(net, place)
        if reach > self.args.clock_reach:
            sinks = [db.pin_place(load, pin) for load, pin in db.loads[net] if load != "PORT"]
            self.pin_at[inst] = min(sinks, key=lambda point: abs(point[0] - place[0]) + abs(point[1] - place[1]))
        self.extra_loads[net] += 1
        self.notes.append(f"clock of {inst} joins the {kind} net {net}, {reach:.0f} um from its data"
                          f"{', and is placed beside its sinks' if inst in self.pin_at else ''}; "
                          f"{db.fanout(net) + self.extra_loads[net]} sinks")
        self.clock_joins.append({"register": inst, "net": net, "kind": kind, "um": round(reach, 1),
                                 "pinned": inst in self.pin_at})
        return net

    def place(self, wanted, bit_net, shared):
        """Start each new cell at the mean of its neighbours, fixed pins first, and relax."""
        nl, db = self.nl, self.db
        neighbours = defaultdict(list)
        fixed = defaultdict(list)
        driver_of = {net: None for net in bit_net.values()}
        for name, inst in self.new_insts.items():
            for pin, net in inst["pins"].items():
                if net in driver_of:
                    driver_of[net] = name
        for inst, pin, bit in wanted:
            kind, what = self.source(bit)
            if kind == "logic":
                source = driver_of[bit_net[bit]]
            elif kind == "cut":
                register = what[4:].rsplit("/", 1)[0] if what.startswith("reg:") else None
                if register in self.compare["new_registers"]:
                    source = escaped(self.compare["new_registers"][register])
                else:
                    driver = db.driver.get(self.cut_net(what), ("PORT", ""))
                    source = db.pin_place(*driver) if driver[0] != "PORT" else None
            else:
                continue
            if inst in self.new_insts:
                if isinstance(source, tuple):
                    fixed[inst].append(source)
                elif source:
                    neighbours[inst].append(source)
                    neighbours[source].append(inst)
            elif isinstance(source, str):
                fixed[source].append(db.pin_place(inst, pin))
        names = [name for name in self.new_insts if self.new_insts[name]["role"] != "tie"]
        self.relax(names, fixed, neighbours, {})

        # Hang each new register on a clock net, and pin one that is far from that net's sinks beside them
        pinned = {}
        for (inst, pin), net in sorted(shared.items()):
            if pin == "CLK":
                self.clock_nets[inst] = self.join_clock(inst, net)
                if inst in self.pin_at:
                    pinned[inst] = self.pin_at[inst]
        if pinned:
            self.relax(names, fixed, neighbours, pinned)

    def relax(self, names, fixed, neighbours, pinned):
        at = dict(pinned)
        for name in names:
            points = fixed[name]
            if name not in at:
                at[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else None
        for _ in range(200):
            for name in names:
                if name in pinned:
                    continue
                points = fixed[name] + [at[other] for other in neighbours[name] if at.get(other)]
                if points:
                    at[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        for name in names:
            if at[name] is None:
                raise Failure(f"{name} has no fixed connection to place it by")
            self.new_insts[name]["at"] = at[name]

    def remove_dead(self):
        """Cells whose outputs reach nothing once the endpoints are rewired, repeatedly."""
        db = self.db
        keep = db.clock_cells()
        lost = defaultdict(set)
        for inst, pin, old, _ in self.reconnect:
            if old:
                lost[old].add((inst, pin))
        dead, dead_nets = set(), set()
        changed = True
        while changed:
            changed = False
            for net in list(lost):
                if net in dead_nets:
                    continue
                left = [load for load in db.loads[net] if load not in lost[net] and (load[0] == "PORT" or db.kind(load[0]) != "diode")]
                if left or self.extra_loads[net]:
                    continue
                inst = db.driver.get(net, ("PORT", ""))[0]
                if inst == "PORT" or db.kind(inst) != "logic" or inst in keep or inst in dead:
                    continue
                outputs = [other for pin, other in db.inst_pins[inst].items() if db.pins[(inst, pin)][1] == "OUTPUT"]
                if any(other not in dead_nets and other != net and
                       any(load not in lost[other] and (load[0] == "PORT" or db.kind(load[0]) != "diode")
                           for load in db.loads[other]) for other in outputs):
                    continue
                dead.add(inst)
                dead_nets.update(outputs)
                changed = True
                for pin, other in db.inst_pins[inst].items():
                    if db.pins[(inst, pin)][1] == "INPUT":
                        lost[other].add((inst, pin))
        for net in lost:
            if net not in dead_nets:
                self.touched.add(net)
        self.touched -= dead_nets
        return sorted(dead), sorted(dead_nets)

    def clear_fill(self):
        """Fill and decap cells to take out nearest each new cell, until it has room for itself and its repairs.
        A cell whose start lies over a macro or outside the rows moves to the first fill that it takes."""
        db = self.db
        bucket = 20.0 * self.units
        grid = defaultdict(list)
        for name in db.insts:
            if db.kind(name) == "fill":
                x, y = db.centre(name)
                grid[(int(x // bucket), int(y // bucket))].append(name)
        taken, removed, moves = set(), [], []
        for name in sorted(self.new_insts, key=lambda name: self.new_insts[name]["at"]):
            master = self.new_insts[name]["master"]
            _, width, height = db.masters[master]
            need = self.args.room * width * height
            x, y = self.new_insts[name]["at"]
            home = (int(x // bucket), int(y // bucket))
            got, first = 0.0, None
            for ring in range(16):
                cells = [(home[0] + dx, home[1] + dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                         if max(abs(dx), abs(dy)) == ring]
                nearby = sorted((abs(db.centre(fill)[0] - x) + abs(db.centre(fill)[1] - y), fill)
                                for cell in cells for fill in grid[cell] if fill not in taken)
                for _, fill in nearby:
                    taken.add(fill)
                    removed.append(fill)
                    x0, y0, x1, y1 = db.insts[fill]["box"]
                    got += (x1 - x0) * (y1 - y0)
                    first = first or (x0, y0)
                    if got >= need:
                        break
                if got >= need:
                    break
            if got < need:
                raise Failure(f"no room for {name} ({master}) within 300 um of {x / self.units:.0f} {y / self.units:.0f}")
            moves.append(abs(first[0] - x) + abs(first[1] - y))
            self.new_insts[name]["at"] = first
        print(f"overflow_patch: {len(removed)} fill cells cleared; the new cells start up to "
              f"{max(moves, default=0) / self.units:.0f} um from where their connections pull them")
        return removed


def tcl_word(text):
    if any(char in text for char in "{}"):
        raise Failure(f"can't quote {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Copy the changed registers' cones into the routed chip.")
    parser.add_argument("--compare", required=True, help="overflow_compare.py's result")
    parser.add_argument("--dump", required=True, help="overflow_dump.tcl's dump of the routed chip")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--fill", nargs="+", required=True, help="the flow's fill and decap cells")
    parser.add_argument("--split-buffer", default="sg13g2_buf_2", help="buffer for a net whose fanout is full")
    parser.add_argument("--clock-reach", type=float, default=60.0,
                        help="um from a new register's data to its clock net's nearest sink, beyond which it moves there")
    parser.add_argument("--room", type=float, default=2.5, help="fill area cleared for each new cell, in its own areas")
    parser.add_argument("--tcl", required=True, help="edits to source in the placement session")
    parser.add_argument("--lists", required=True, help="names of what the patch added and touched, as Tcl")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    try:
        compare = json.load(open(args.compare))
        kinds = liberty_cells(args.liberty)
        patched = Netlist(compare["patched_json"], kinds)
        database = Database(args.dump, kinds, args.fill)
        print(f"overflow_patch: {len(database.insts)} cells and {len(database.registers)} registers in the database")
        patch = Patch(database, patched, compare, args)
        patch.build()
        dead, dead_nets = patch.remove_dead()
        removed_fill = patch.clear_fill()
    except Failure as failure:
        print(f"overflow_patch: FAIL {failure}")
        sys.exit(1)

    lines = ["# Generated by flow/chip/overflow_patch.py from the patched netlist, do not edit",
             "set block [ord::get_db_block]", "set db [ord::get_db]"]
    lines.append("# Make the new nets and cells")
    lines += [f"odb::dbNet_create $block {tcl_word(net)}" for net in sorted(patch.new_nets)]
    for name, inst in sorted(patch.new_insts.items()):
        x, y = (int(round(value)) for value in inst["at"])
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {inst['master']}] {tcl_word(name)}]")
        lines.append(f"$inst setLocation {x} {y}")
        lines.append("$inst setPlacementStatus PLACED")
        for pin, net in sorted(inst["pins"].items()):
            lines.append(f"[$inst findITerm {pin}] connect [$block findNet {tcl_word(net)}]")
    lines.append("# Rewire the changed endpoints")
    for inst, pin, _, net in patch.reconnect:
        lines.append(f"set iterm [[$block findInst {tcl_word(inst)}] findITerm {tcl_word(pin)}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl_word(net)}]")
    lines.append("# Take out the dead cells and their nets")
    diodes = []
    for net in dead_nets:
        diodes += [(inst, pin) for inst, pin in database.loads[net] if inst != "PORT" and database.kind(inst) == "diode"]
    lines += [f"[[$block findInst {tcl_word(inst)}] findITerm {tcl_word(pin)}] disconnect" for inst, pin in diodes]
    lines += [f"odb::dbInst_destroy [$block findInst {tcl_word(name)}]" for name in dead]
    lines += [f"odb::dbNet_destroy [$block findNet {tcl_word(net)}]" for net in dead_nets]
    lines.append("# Take out fill around the new cells")
    lines += [f"odb::dbInst_destroy [$block findInst {tcl_word(name)}]" for name in removed_fill]
    split_nets = sorted(net for nets in patch.splits.values() for net, _ in nets)
    rewired = sorted(patch.rewired)
    clock_nets = sorted({join["net"] for join in patch.clock_joins})
    lists = {"new_cells": sorted(patch.new_insts), "new_nets": sorted(patch.new_nets),
             "touched_nets": sorted(patch.touched), "split_nets": split_nets, "rewired_cells": rewired,
             "clock_nets": clock_nets, "dead_cells": dead}
    list_lines = [f"set ::overflow_{name} [list {' '.join(tcl_word(item) for item in items)}]" for name, items in lists.items()]
    lines.append("# Name what the patch added and touched, for the later sessions")
    lines.append(f"source {tcl_word(os.path.abspath(args.lists))}")
    with open(args.lists, "w") as file:
        file.write("# Generated by flow/chip/overflow_patch.py, do not edit\n" + "\n".join(list_lines) + "\n")
    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    roles = defaultdict(int)
    for inst in patch.new_insts.values():
        roles[inst["role"]] += 1
    summary = {
        "cells_added": len(patch.new_insts), "cells_added_by_role": dict(roles),
        "cells_removed": len(dead), "removed": dead, "fill_removed": len(removed_fill),
        "nets_new": len(patch.new_nets), "nets_touched": sorted(patch.touched), "nets_removed": dead_nets,
        "registers_changed": sorted(compare["changed_registers"]), "registers_new": sorted(compare["new_registers"]),
        "clock_joins": patch.clock_joins, "notes": patch.notes,
        "new_cells": sorted(patch.new_insts),
    }
    with open(args.summary, "w") as file:
        json.dump(summary, file, indent=1)
    for note in patch.notes:
        print(f"overflow_patch: {note}")
    print(f"overflow_patch: {len(patch.new_insts)} cells added ({', '.join(f'{count} {role}' for role, count in sorted(roles.items()))}), "
          f"{len(dead)} dead cells and {len(dead_nets)} nets removed, {len(removed_fill)} fill cells cleared, "
          f"{len(patch.reconnect)} pins rewired, {len(patch.touched)} nets of the release touched")


if __name__ == "__main__":
    main()
