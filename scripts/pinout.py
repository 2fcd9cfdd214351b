#!/usr/bin/env python3
# Pinout table of the chip

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_FLOW = "build/flow/chip/results/ihp-sg13g2/chip"
CHIP_VARIANT = "eco"
TIMING = "build/sta3"
CORNERS = ["slow", "fast"]
SIDES = ["West", "East", "North", "South"]
SUPPLY_PADS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_INTERFACES = {"VDD": "core supply", "VSS": "core supply", "IOVDD": "pad supply", "IOVSS": "pad supply"}

# Interface of each port, first match wins
INTERFACES = [
    ("VCLK", "video in"),
    ("VID_*", "video in"),
    ("LREQ", "line request"),
    ("CLK", "core clock"),
    ("RST_N", "reset"),
    ("SPI_*", "SPI"),
    ("IRQ", "interrupt"),
    ("PCLK", "codes"),
    ("CODE_C*", "codes east"),
    ("CODE_M*", "codes east"),
    ("FCLK0", "codes east"),
    ("CODE_Y*", "codes north"),
    ("CODE_K*", "codes north"),
    ("FCLK1", "codes north"),
    ("TEST_MODE", "test"),
    ("SCAN_*", "scan"),
]
SCAN_PORTS = ["TEST_MODE", "SCAN_EN", "SCAN_IN*", "SCAN_OUT*"]

# Package: an 80-lead LQFP, 20 leads a side, with the die's north toward leads 61 to 80.
# Sides in lead order, each with the sign that orders its pad positions like its lead numbers, so that lead 1 is
# the north end of the west side and the numbers run counter-clockwise seen from the top.
LEADS_PER_SIDE = 20
LEAD_SIDES = [("West", -1, "north to south"), ("South", 1, "west to east"), ("East", 1, "south to north"),
              ("North", -1, "east to west")]
CORNERS_OF_SIDE = {"West": ("north-west", "south-west"), "South": ("south-west", "south-east"),
                   "East": ("south-east", "north-east"), "North": ("north-east", "north-west")}

PAD_DUMP = r"""
read_db $::env(PINOUT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "die\t[$block getDefUnits]\t[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [$inst getBBox]
  set port "-"
  set direction "-"
  set pad_pin [$inst findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
    foreach bterm [[$pad_pin getNet] getBTerms] {
      set port [$bterm getName]
      set direction [string tolower [$bterm getIoType]]
    }
  }
  puts "pad\t[$inst getName]\t$master\t[$box xMin] [$box yMin] [$box xMax] [$box yMax]\t$port\t$direction"
}
"""


def say(message):
    print(message, flush=True)


class PinoutError(Exception):
    pass


def match(port, pattern):
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


# Pads from the routed database

def dump_pads(odb, openroad):
    if not os.path.isfile(odb):
        raise PinoutError(f"missing database {odb}")
    say(f"pinout: reading the pads from {os.path.relpath(odb, ROOT)}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(PAD_DUMP)
    try:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", script.name],
                                env=dict(os.environ, PINOUT_ODB=odb), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise PinoutError(f"openroad could not read {odb}:\n{result.stdout[-2000:]}")
    return result.stdout


def parse_pads(text):
    die = None
    pads = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            units = int(fields[1])
            die = [int(value) / units for value in fields[2].split()]
        elif fields[0] == "pad":
            pads.append({
                "instance": fields[1],
                "cell": fields[2],
                "box": [int(value) for value in fields[3].split()],
                "port": fields[4],
                "direction": fields[5],
            })
    if die is None or not pads:
        raise PinoutError("the database dump holds no die or no pads")
    for pad in pads:
        x_low, y_low, x_high, y_high = [value / units for value in pad["box"]]
        center_x = (x_low + x_high) / 2
        center_y = (y_low + y_high) / 2
        distances = {
            "West": center_x - die[0],
            "East": die[2] - center_x,
            "South": center_y - die[1],
            "North": die[3] - center_y,
        }
        pad["side"] = min(distances, key=distances.get)
        pad["position"] = center_y - die[1] if pad["side"] in ("West", "East") else center_x - die[0]
        if pad["cell"] in SUPPLY_PADS:
            pad["port"] = SUPPLY_PADS[pad["cell"]]
            pad["direction"] = "supply"
    pads.sort(key=lambda pad: (SIDES.index(pad["side"]), pad["position"]))
    return die, pads


# Budgets from the constraints

def read_constraints(path, ports):
    if not os.path.isfile(path):
        raise PinoutError(f"missing constraints {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    inputs = [port for port, direction in ports.items() if direction == "input"]
    outputs = [port for port, direction in ports.items() if direction == "output"]
    variables = {}
    facts = {port: {"input": {}, "output": {}} for port in ports}
    clock_no_hold = {}

    def select(expression):
        found = []
        for piece in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]|\[(all_inputs|all_outputs)\]|\$(\w+)",
                                expression):
            patterns, everything, variable = piece
            if everything == "all_inputs":
                found += inputs
            elif everything == "all_outputs":
                found += outputs
            elif variable:
                found += variables.get(variable, [])
            else:
                for pattern in patterns.strip("{}").split():
                    found += [port for port in ports if match(port, pattern)]
        return found

    def option(words, name):
        return words[words.index(name) + 1] if name in words else None

    for line in text.splitlines():
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        command = words[0]
        if command == "set" and len(words) > 2 and "get_ports" in line:
            variables[words[1]] = select(line)
        elif command == "create_clock":
            for port in select(line):
                facts[port]["clock"] = f"clock {option(words, '-name')}, {option(words, '-period')} ns period"
        elif command == "create_generated_clock":
            targets = select(line.split("-source")[1].split("]", 1)[1])
            source = select(line.split("-source")[1].split("]", 1)[0] + "]")
            for port in targets:
                inverted = " inverted" if "-invert" in words else ""
                facts[port]["clock"] = f"clock {option(words, '-name')}, {' '.join(source)}{inverted}"
        elif command in ("set_input_delay", "set_output_delay"):
            side = "input" if command == "set_input_delay" else "output"
            clock = option(words, "-clock") + (" falling" if "-clock_fall" in words else "")
            value = next(word for word in words[1:] if re.fullmatch(r"-?\d+(\.\d+)?", word))
            bounds = [bound for bound in ("max", "min") if f"-{bound}" in words] or ["max", "min"]
            for port in select(line):
                for bound in bounds:
                    facts[port][side].setdefault(clock, {})[bound] = float(value)
        elif command == "set_max_delay":
            for port in select(line):
                facts[port]["max_delay"] = float(words[1])
        elif command == "set_false_path" and "-hold" in words:
            for port in select(line):
                facts[port]["no_hold"] = True
            clocks = re.match(r".*-from \[get_clocks (\S+)\] -to \[get_clocks \{?([^}\]]+)\}?\]", line)
            if clocks:
                clock_no_hold.setdefault(clocks.group(1), set()).update(clocks.group(2).split())
        elif command == "set_load":
            for port in select(line):
                facts[port]["load"] = float(words[1])
        elif command == "set_case_analysis":
            for port in select(line):
                facts[port]["case"] = words[1]
    # The scan outputs are gated by the scan enable, so case analysis on it holds them too
    for port in ports:
        if port.startswith("SCAN_OUT") and "case" in facts.get("SCAN_EN", {}):
            facts[port]["held_by_case"] = "SCAN_EN"

    # An input whose clock has its hold checks removed toward other clocks gets none of its own there
    for port in ports:
        launching = {clock.split()[0] for clock in facts[port]["input"]}
        if launching and all(clock in clock_no_hold for clock in launching):
            facts[port]["hold_removed_to"] = sorted(set.union(*(clock_no_hold[clock] for clock in launching)))
    return facts


def budget_text(facts):
    parts = []
    if "case" in facts:
        parts.append(f"held at {facts['case']}")
    if "clock" in facts:
        parts.append(facts["clock"])
    if "max_delay" in facts:
        parts.append(f"within {facts['max_delay']:g} ns")
    else:
        for clock, bounds in facts["input"].items():
            parts.append(f"input delay {bounds.get('min', 0):g} to {bounds.get('max', 0):g} ns after {clock}")
        for clock, bounds in facts["output"].items():
            hold = -bounds.get("min", 0.0) or 0.0
            parts.append(f"setup {bounds.get('max', 0):g} ns, hold {hold:g} ns at {clock}")
    if facts.get("no_hold"):
        parts.append("no hold check")
    if "load" in facts:
        parts.append(f"{facts['load']:g} pF")
    return ", ".join(parts)


# Slacks from flat timing

# Refuse flat timing of another chip than the database's
def check_timing_source(timing, odb):
    summary = os.path.join(timing, "flat_timing.txt")
    if not os.path.isfile(summary):
        raise PinoutError(f"missing flat timing summary {summary}")
    with open(summary) as handle:
        found = re.search(r"^- chip netlist: (\S+) \(", handle.read(), re.MULTILINE)
    if not found:
        raise PinoutError(f"{summary} names no chip netlist")
    netlist = os.path.join(ROOT, found.group(1))
    if os.path.dirname(os.path.abspath(netlist)) != os.path.dirname(odb):
        raise PinoutError(f"flat timing in {timing} timed {found.group(1)}, not the chip of "
                          f"{os.path.relpath(odb, ROOT)}")


def read_slacks(path):
    if not os.path.isfile(path):
        raise PinoutError(f"missing slack table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "kind", "setup_ns", "hold_ns"]:
            raise PinoutError(f"{path} has an unknown header {header}")
        for line in handle:
            port, direction, kind, setup, hold = line.rstrip("\n").split("\t")
            rows[port] = {"direction": direction, "kind": kind, "setup": setup, "hold": hold}
    return rows


def slack_cells(port, facts, tables, mode):
    cells = []
    for corner in CORNERS:
        name = f"{mode}_{corner}"
        row = tables[name].get(port)
        if row is None:
            raise PinoutError(f"{port} has no row in the {name} slack table")
        if row["kind"] == "constant":
            if "case" not in facts and not facts.get("held_by_case"):
                raise PinoutError(f"{port} is constant in {name} without case analysis in the constraints")
            cells += ["held", "held"]
            continue
        for check in ("setup", "hold"):
            value = row[check]
            if value == "none":
                if check == "hold" and facts.get("no_hold"):
                    cells.append("no check")
                    continue
                if check == "hold" and facts.get("hold_removed_to"):
                    cells.append("no check")
                    continue
                raise PinoutError(f"{port} has no {check} slack at {name}, and the constraints give it a check")
            try:
                cells.append(f"{float(value):+.3f}")
            except ValueError:
                raise PinoutError(f"{port} has a bad {check} slack '{value}' at {name}")
    return cells


def interface_of(port):
    for pattern, interface in INTERFACES:
        if match(port, pattern):
            return interface
    raise PinoutError(f"{port} belongs to no interface")


def signal_ports(pads):
    return {pad["port"]: pad["direction"] for pad in pads if pad["direction"] in ("input", "output")}


def build_rows(pads, facts, tables, bonded):
    ports = signal_ports(pads)
    for name, table in tables.items():
        extra = sorted(set(table) - set(ports))
        if extra:
            raise PinoutError(f"the {name} slack table names ports without a pad: {', '.join(extra)}")
    rows = []
    scan_rows = []
    for index, pad in enumerate(pads):
        port = pad["port"]
        side_index = sum(1 for other in pads[:index] if other["side"] == pad["side"]) + 1
        lead = ", ".join(str(number) for number in bonded[pad["instance"]])
        common = [pad["instance"], port, f"{pad['side']} {side_index}", lead, f"{pad['position']:.1f}", pad["cell"],
                  pad["direction"]]
        if pad["direction"] == "supply":
            rows.append(common + [SUPPLY_INTERFACES[port], "-", "-", "-", "-", "-"])
            continue
        if port == "-":
            rows.append(common + ["unused", "-", "-", "-", "-", "-"])
            continue
        budget = budget_text(facts["func"][port])
        if not budget:
            raise PinoutError(f"{port} has no budget in the functional constraints")
        rows.append(common + [interface_of(port), budget] + slack_cells(port, facts["func"][port], tables, "func"))
        if any(match(port, pattern) for pattern in SCAN_PORTS):
            shift_budget = budget_text(facts["shift"][port])
            if not shift_budget:
                raise PinoutError(f"{port} has no budget in the shift constraints")
            scan_rows.append([pad["instance"], port, shift_budget] +
                             slack_cells(port, facts["shift"][port], tables, "shift"))
    return rows, scan_rows


# Leads of the package

# Outputs at this board load switch enough charge at once to earn their side's I/O supply a second bond
HEAVY_LOAD = 10.0


def pad_name(pad):
    return f"{pad['port']} ({pad['instance']})"


def side_pads(pads, side, sign):
    return sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: sign * pad["position"])


def lead_side(lead):
    return LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE][0]


def second_bond(ordered, facts):
    heavy = [pad for pad in ordered
             if pad["direction"] == "output" and facts[pad["port"]].get("load", 0.0) >= HEAVY_LOAD]
    counts = {kind: sum(1 for pad in ordered if pad["port"] == kind) for kind in ("IOVSS", "IOVDD")}
    present = [kind for kind in counts if counts[kind]]
    if not heavy or not present:
        return None, ""

    # Take the scarcer I/O supply, ground on a tie, and its pad nearest the middle of the loaded outputs
    kind = min(present, key=lambda name: counts[name])
    other = "IOVDD" if kind == "IOVSS" else "IOVSS"
    middle = sum(pad["position"] for pad in heavy) / len(heavy)
    pad = min((pad for pad in ordered if pad["port"] == kind), key=lambda pad: abs(pad["position"] - middle))
    edges = ("falling", "rising") if kind == "IOVSS" else ("rising", "falling")
    plural = {kind: "pad" if counts[kind] == 1 else "pads", other: "pad" if counts[other] == 1 else "pads"}
    reason = (f"{len(heavy)} outputs on this side drive {HEAVY_LOAD:g} pF, and their {edges[0]} edges draw on "
              f"{counts[kind]} {kind} {plural[kind]} against {counts[other]} {other} {plural[other]} for the "
              f"{edges[1]} edges")
    return pad, reason


def assign_leads(pads, facts):
    leads = {}
    for index, (side, sign, _) in enumerate(LEAD_SIDES):
        ordered = side_pads(pads, side, sign)
        if len(ordered) > LEADS_PER_SIDE:
            raise PinoutError(f"the {side.lower()} side has {len(ordered)} pads for {LEADS_PER_SIDE} leads")
        doubled, reason = second_bond(ordered, facts)
        if doubled is not None and len(ordered) == LEADS_PER_SIDE:
            doubled = None

        # Lay the pads in lead order, with the spare leads split between the side's two corners
        spare = LEADS_PER_SIDE - len(ordered) - (doubled is not None)
        start = (spare + 1) // 2
        corners = CORNERS_OF_SIDE[side]
        sequence = [{"pad": None, "use": "no connection", "reason": f"spare lead at the {corners[0]} corner"}] * start
        for pad in ordered:
            sequence.append({"pad": pad})
            if pad is doubled:
                sequence.append({"pad": pad, "use": f"{pad['port']}, second bond of {pad['instance']}",
                                 "reason": reason})
        sequence += [{"pad": None, "use": "no connection",
                      "reason": f"spare lead at the {corners[1]} corner"}] * (spare - start)
        for offset, entry in enumerate(sequence):
            leads[index * LEADS_PER_SIDE + 1 + offset] = dict(entry)
    return leads


def check_leads(pads, leads):
    count = LEADS_PER_SIDE * len(LEAD_SIDES)
    if sorted(leads) != list(range(1, count + 1)):
        raise PinoutError(f"the lead assignment does not cover leads 1 to {count} exactly once")

    # Every bond stays on its pad's side
    bonded = {}
    for lead in sorted(leads):
        pad = leads[lead]["pad"]
        if pad is None:
            continue
        if lead_side(lead) != pad["side"]:
            raise PinoutError(f"side mismatch: {pad_name(pad)} on the {pad['side'].lower()} side is bonded to "
                              f"lead {lead} on the {lead_side(lead).lower()} side")
        bonded.setdefault(pad["instance"], []).append(lead)

    # Lead numbers follow the pads' order from the database, or two wires cross
    for side, sign, _ in LEAD_SIDES:
        previous = None
        for pad in side_pads(pads, side, sign):
            numbers = bonded.get(pad["instance"])
            if not numbers:
                raise PinoutError(f"{pad_name(pad)} has no lead")
            if len(numbers) > 1 and pad["direction"] != "supply":
                raise PinoutError(f"signal pad {pad_name(pad)} has {len(numbers)} leads")
            if previous and min(numbers) < max(previous[1]):
                raise PinoutError(f"crossing: the bond wires of {pad_name(previous[0])} to lead {max(previous[1])} "
                                  f"and {pad_name(pad)} to lead {min(numbers)} cross on the {side.lower()} side")
            previous = (pad, numbers)
    return bonded


# Document

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}")
    return lines


def lead_label(leads, lead):
    count = len(leads)
    lead = (lead - 1) % count + 1
    pad = leads[lead]["pad"]
    return f"{lead} ({pad['port'] if pad is not None else 'no connection'})"


def write_document(path, arguments, die, pads, rows, scan_rows, leads, sources):
    signal_count = sum(1 for pad in pads if pad["direction"] in ("input", "output"))
    supply_count = len(pads) - signal_count
    lines = [f".. Generated by scripts/pinout.py at commit {arguments.commit} from:"]
    lines += [f"   {source}" for source in sources]
    lines += ["   Run the script again rather than editing this file.", ""]
    lines += ["Pinout", "======", ""]
    ranges = [f"{index * LEADS_PER_SIDE + 1} to {(index + 1) * LEADS_PER_SIDE} on the {side.lower()} side from {run}"
              for index, (side, _, run) in enumerate(LEAD_SIDES)]
    lines += [
        f"The die is {die[2] - die[0]:.2f} um square and carries {len(pads)} pads, {signal_count} for signals and "
        f"{supply_count} for supplies.",
        "Each side is listed from its first corner, the west and east sides from south to north and the north and",
        "south sides from west to east. The position is the pad's center in um from that corner of the die.",
        "",
    ]
    lines += textwrap.wrap(
        f"The die is bonded face up into an {len(leads)}-lead LQFP with {LEADS_PER_SIDE} leads a side, each side of "
        "the die facing the package side of the same name. Lead 1 is the north end of the west side, at the "
        "north-west corner, and the leads are numbered counter-clockwise seen from the top: "
        f"{', '.join(ranges[:-1])}, and {ranges[-1]}. Every pad is bonded to leads of its own side in the pads' "
        "order, so that no two bond wires cross.", 110)
    lines += [
        "",
        "The budget is the one that the functional constraints apply at the pad. A slack is the worst, in ns, of",
        "the paths that start or end at the port in flat timing of the routed chip, at the slow corner (1.08 V,",
        "125 C) and the fast corner (1.32 V, -40 C), each with sign-off's extraction of the chip and the plane at",
        "that corner. For a clock pad it is the worst of the paths that its clock launches or captures. \"held\"",
        "marks a pad that case analysis holds constant in the mode, and \"no check\" a hold check that the",
        "constraints remove with a written reason. A negative slack is a miss that you must close before the chip",
        "is signed off.",
        "",
    ]
    header = ["Pad", "Port", "Side", "Lead", "Position", "Cell", "Dir", "Interface", "Budget", "Setup slow",
              "Hold slow", "Setup fast", "Hold fast"]
    lines += list_table(header, rows)

    # Leads that are not the first bond of a pad
    spare_rows = []
    for lead, entry in sorted(leads.items()):
        if "use" in entry:
            spare_rows.append([str(lead), lead_side(lead), entry["use"],
                               f"{lead_label(leads, lead - 1)} and {lead_label(leads, lead + 1)}", entry["reason"]])
    lines += ["", "Spare leads", "-----------", ""]
    lines += textwrap.wrap(
        f"The package has {len(leads)} leads for {len(pads)} pads. A side with fewer pads than leads leaves its "
        "spare leads unconnected at its corners, so that the bonded leads stay opposite their pads. On a side whose "
        f"outputs drive {HEAVY_LOAD:g} pF, the I/O supply with fewer pads first takes a second bond on the lead "
        "beside its first one.", 110)
    lines += [""]
    lines += list_table(["Lead", "Side", "Use", "Between", "Reason"], spare_rows)
    lines += ["", "Scan shift", "----------", ""]
    lines += [
        "The scan pads carry their test traffic in the shift mode, where the tester's budgets and these slacks apply.",
        "",
    ]
    lines += list_table(["Pad", "Port", "Budget (shift)", "Setup slow", "Hold slow", "Setup fast", "Hold fast"],
                        scan_rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Main

def generate(arguments):
    timing = os.path.abspath(arguments.timing)
    check_timing_source(timing, os.path.abspath(arguments.odb))
    tables = {}
    slack_paths = []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            slack_path = os.path.join(timing, f"{mode}_{corner}", "port_slack.tsv")
            tables[f"{mode}_{corner}"] = read_slacks(slack_path)
            slack_paths.append(slack_path)
    constraints = {mode: os.path.join(ROOT, "constraints", f"chip_{mode}.sdc") for mode in ("func", "shift")}
    die, pads = parse_pads(dump_pads(os.path.abspath(arguments.odb), arguments.openroad))
    say(f"pinout: {len(pads)} pads")
    if arguments.pads and len(pads) != arguments.pads:
        raise PinoutError(f"the database holds {len(pads)} pads, not {arguments.pads}")
    facts = {mode: read_constraints(path, signal_ports(pads)) for mode, path in constraints.items()}
    leads = assign_leads(pads, facts["func"])
    bonded = check_leads(pads, leads)
    unconnected = sum(1 for entry in leads.values() if entry["pad"] is None)
    say(f"pinout: {len(leads)} leads, {unconnected} unconnected, {len(leads) - unconnected - len(pads)} second bonds, "
        "no crossing")
    rows, scan_rows = build_rows(pads, facts, tables, bonded)
    sources = [os.path.relpath(path, ROOT) for path in
               [os.path.abspath(arguments.odb)] + slack_paths + list(constraints.values())]
    write_document(arguments.output, arguments, die, pads, rows, scan_rows, leads, sources)
    say(f"pinout: wrote {os.path.relpath(os.path.abspath(arguments.output), ROOT)} with {len(rows)} pads")


def self_test(arguments):
    base = os.path.join(os.path.abspath(arguments.timing), "self-test-pinout")
    if os.path.isdir(base):
        shutil.rmtree(base)
    os.makedirs(base)
    passed = True

    def expect_failure(label, timing, expected):
        nonlocal passed
        say(f"self-test: {label}")
        case = argparse.Namespace(**vars(arguments))
        case.timing = timing
        case.output = os.path.join(base, "pinout.rst")
        try:
            generate(case)
        except PinoutError as error:
            if expected in str(error):
                say(f"self-test: PASS {label} stopped the table: {error}")
                return
            say(f"self-test: FAIL {label} stopped the table for another reason: {error}")
        else:
            say(f"self-test: FAIL {label} gave a table")
        passed = False

    def copy_tables(name, edit, summary_edit=lambda text: text):
        target = os.path.join(base, name)
        os.makedirs(target)
        with open(os.path.join(os.path.abspath(arguments.timing), "flat_timing.txt")) as handle:
            summary = summary_edit(handle.read())
        with open(os.path.join(target, "flat_timing.txt"), "w") as handle:
            handle.write(summary)
        for mode in ("func", "shift"):
            for corner in CORNERS:
                folder = os.path.join(target, f"{mode}_{corner}")
                os.makedirs(folder)
                source = os.path.join(os.path.abspath(arguments.timing), f"{mode}_{corner}", "port_slack.tsv")
                with open(source) as handle:
                    lines = handle.readlines()
                if f"{mode}_{corner}" == "func_fast":
                    lines = edit(lines)
                with open(os.path.join(folder, "port_slack.tsv"), "w") as handle:
                    handle.writelines(lines)
        return target

    # Drop one pad's row, then blank one setup figure
    missing = copy_tables("missing_row", lambda lines: [line for line in lines if not line.startswith("VID_C\t")])
    expect_failure("a pad with no slack row", missing, "VID_C has no row in the func_fast slack table")
    blank = copy_tables("blank_setup", lambda lines: [
        re.sub(r"^(CODE_K\[3\]\t\w+\t\w+\t)\S+", r"\1none", line) for line in lines])
    expect_failure("a pad with no setup figure", blank, "CODE_K[3] has no setup slack at func_fast")

    # Claim that flat timing ran on another variant's netlist
    other = copy_tables("other_variant", lambda lines: lines, lambda text: re.sub(
        r"^(- chip netlist: \S+/)[^/\s]+(/6_final\.v)", r"\1other\2", text, flags=re.MULTILINE))
    expect_failure("flat timing of another chip variant", other, "/other/6_final.v, not the chip of")

    # Build the real lead assignment, which must pass
    say("self-test: the lead assignment from the database")
    try:
        _, pads = parse_pads(dump_pads(os.path.abspath(arguments.odb), arguments.openroad))
        constraints = os.path.join(ROOT, "constraints", "chip_func.sdc")
        leads = assign_leads(pads, read_constraints(constraints, signal_ports(pads)))
        check_leads(pads, leads)
        say("self-test: PASS the lead assignment from the database has no crossing")
    except PinoutError as error:
        say(f"self-test: FAIL the lead assignment from the database was refused: {error}")
        say("self-test: FAIL")
        return 1

    def expect_lead_failure(label, edit, expected):
        nonlocal passed
        say(f"self-test: {label}")
        case = {lead: dict(entry) for lead, entry in leads.items()}
        edit(case)
        try:
            check_leads(pads, case)
        except PinoutError as error:
            if expected in str(error):
                say(f"self-test: PASS {label} was refused: {error}")
                return
            say(f"self-test: FAIL {label} was refused for another reason: {error}")
        else:
            say(f"self-test: FAIL {label} was accepted")
        passed = False

    # Swap the first two signal leads of the east side, then move the west side's last pad onto lead 21
    east = [lead for lead in sorted(leads) if lead_side(lead) == "East" and leads[lead]["pad"] is not None
            and leads[lead]["pad"]["direction"] != "supply"][:2]

    def swap(case):
        case[east[0]], case[east[1]] = case[east[1]], case[east[0]]

    def move(case):
        case[LEADS_PER_SIDE + 1] = case[LEADS_PER_SIDE]
        case[LEADS_PER_SIDE] = {"pad": None, "use": "no connection", "reason": "self-test"}

    expect_lead_failure(f"two east pads on swapped leads {east[0]} and {east[1]}", swap, "crossing:")
    expect_lead_failure(f"a west pad on lead {LEADS_PER_SIDE + 1}", move, "side mismatch:")
    say("self-test: PASS" if passed else "self-test: FAIL")
    return 0 if passed else 1


def main(argv):
    parser = argparse.ArgumentParser(description="Write the pinout table from the routed chip and its flat timing")
    parser.add_argument("--commit", required=True, help="commit of the run, written into the header")
    parser.add_argument("--variant", default=CHIP_VARIANT, help="the chip's flow variant")
    parser.add_argument("--odb", help="default: 6_final.odb of the variant")
    parser.add_argument("--timing", default=os.path.join(ROOT, TIMING), help="folder of scripts/flat_timing.py")
    parser.add_argument("--output", default=os.path.join(ROOT, "doc", "pinout.rst"))
    parser.add_argument("--pads", type=int, default=70, help="pads expected in the ring (0 to skip)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--self-test", action="store_true",
                        help="check that missing figures and crossed bonds stop the table")
    arguments = parser.parse_args(argv)
    if arguments.odb is None:
        arguments.odb = os.path.join(ROOT, CHIP_FLOW, arguments.variant, "6_final.odb")
    if arguments.self_test:
        return self_test(arguments)
    try:
        generate(arguments)
    except PinoutError as error:
        say(f"pinout: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
