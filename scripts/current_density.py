#!/usr/bin/env python3
# Current density of the supply grids

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
TCL = os.path.join(ROOT, "scripts", "current_density.tcl")
PLANE_RESULTS = os.path.join(ROOT, "build/flow/plane/results/ihp-sg13g2/plane/base")
CHIP_RESULTS = os.path.join(ROOT, "build/flow/chip/results/ihp-sg13g2/chip/eco")
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PLANE = "ret_plane"
PAD = re.compile(r"sg13g2_IOPad\w+$")
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
BOND_PAD = "bondpad_70x70"
PIN_LAYER = "TopMetal1"

# The pad currents must add up to the chip's current within this share
PAD_SUM_TOLERANCE = 0.02

# The pad ring is cut this far beyond a pad's end, off the grid of its nodes
RAIL_CUT_OFFSET = 0.37

EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
             "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def say(message):
    print(message, flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is missing or empty")
    return path


# Technology LEF: order, resistance and current limit of each layer

def read_tech(path):
    with open(need_file(path, "technology LEF")) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path} gives no DATABASE MICRONS")
    layers = []
    for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, flags=re.M | re.S):
        name, body = block.group(1), block.group(2)
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"name": name, "type": kind.group(1)}
        if kind.group(1) == "ROUTING":
            ohms = re.search(r"\bRESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)", body)
        else:
            ohms = re.search(r"\bRESISTANCE\s+([0-9.eE+-]+)\s*;", body)
        layer["ohms"] = float(ohms.group(1)) if ohms else None
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        layer["limit"] = float(limit.group(1)) if limit else None
        if re.search(r"\bDCCURRENTDENSITY\b", body) and not limit:
            raise InputError(f"{path}: {name} has a DCCURRENTDENSITY table, which this check does not read")
        layers.append(layer)
    routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
    if not routing:
        raise InputError(f"{path} holds no routing layer")
    return {"dbu": int(units.group(1)), "layers": {layer["name"]: layer for layer in layers},
            "order": [layer["name"] for layer in layers], "routing": routing}


def cut_between(tech, lower, upper):
    order = tech["order"]
    if lower not in order or upper not in order:
        raise InputError(f"a via joins {lower} and {upper}, which the technology LEF does not hold")
    start, end = order.index(lower), order.index(upper)
    between = [name for name in order[start + 1:end] if tech["layers"][name]["type"] == "CUT"]
    if len(between) != 1 or tech["routing"].index(upper) - tech["routing"].index(lower) != 1:
        raise InputError(f"a via joins {lower} and {upper}, which are not adjacent routing layers")
    return between[0]


def liberty_voltage(path):
    with open(need_file(path, "Liberty file")) as handle:
        for line in handle:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise InputError(f"{path} gives no nom_voltage")


# OpenROAD sessions

def run_step(name, settings, folder):
    log = os.path.join(folder, name + ".log")
    environment = dict(os.environ)
    environment.update(settings)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", TCL],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    with open(log) as handle:
        text = handle.read()
    finished = f"current density: {settings['CD_STEP']} step done" in text
    if result.returncode != 0 or not finished or re.search(r"^(Error|\[ERROR)", text, flags=re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise InputError(f"openroad step {name} failed (exit {result.returncode}), see {log}:\n{tail}")
    say(f"current density: {name} done in {time.time() - start:.0f} s")
    return text


def read_powers(path):
    powers = []
    with open(need_file(path, "power list")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: unreadable power line '{line.strip()}'")
            powers.append((fields[0], fields[1], float(fields[2])))
    return powers


def write_powers(path, powers):
    with open(path, "w") as handle:
        for name, watts in powers:
            handle.write(f"{name} {watts:.9e}\n")


# Currents of one solved grid

def read_em(path):
    rows = []
    with open(need_file(path, "segment currents")) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != EM_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             float(row[6])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unreadable row {row}")
    if not rows:
        raise InputError(f"{path} holds no segment")
    return rows


def node_key(layer, x, y, dbu):
    return f"{layer}_{round(x * dbu)}_{round(y * dbu)}"


def read_resistances(path, keys):
    # Node names are TYPE_LAYER_X_Y in database units; the type is dropped to match the current file
    found = {}
    with open(need_file(path, "grid netlist")) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                raise InputError(f"{path}: unreadable resistor '{line.strip()}'")
            first = fields[1].split("_", 1)[1]
            second = fields[2].split("_", 1)[1]
            key = first + "|" + second
            if key in keys:
                found.setdefault(key, []).append(float(fields[3][2:]))
    return found


def segment_figures(tech, rows, resistances, dbu):
    # Each row gets its width (wires) or cut count (vias) back from the resistor that the solver used
    segments = []
    unmatched = 0
    shared = 0
    for layer0, x0, y0, layer1, x1, y1, amps in rows:
        key = node_key(layer0, x0, y0, dbu) + "|" + node_key(layer1, x1, y1, dbu)
        ohms_list = resistances.get(key)
        if not ohms_list:
            unmatched += 1
            continue
        if len(ohms_list) > 1:
            shared += 1
        ohms = max(ohms_list)
        if ohms <= 0.0:
            raise InputError(f"segment {key} has no resistance")
        if layer0 == layer1:
            layer = tech["layers"].get(layer0)
            if layer is None or layer["ohms"] is None:
                raise InputError(f"no sheet resistance for {layer0}")
            length = max(abs(x1 - x0), abs(y1 - y0))
            # The largest resistor of a shared pair gives the narrowest width, the safe side
            width = layer["ohms"] * length / ohms
            if width <= 0.0:
                raise InputError(f"segment {key} has no width")
            density = 1000.0 * amps / width
            segments.append({"layer": layer0, "kind": "wire", "amps": amps, "width": width,
                             "value": density, "at": (x0, y0, x1, y1)})
        else:
            cut = cut_between(tech, layer0, layer1)
            if tech["layers"][cut]["ohms"] is None:
                raise InputError(f"no cut resistance for {cut}")
            cuts = tech["layers"][cut]["ohms"] / ohms
            per_cut = 1000.0 * amps / cuts
            segments.append({"layer": cut, "kind": "via", "amps": amps, "width": cuts,
                             "value": per_cut, "at": (x0, y0, x1, y1)})
    if unmatched:
        raise InputError(f"{unmatched} of {len(rows)} segments have no resistor in the grid netlist")
    for segment in segments:
        limit = tech["layers"][segment["layer"]]["limit"]
        if limit is None or limit <= 0.0:
            raise InputError(f"the technology LEF gives no DCCURRENTDENSITY for {segment['layer']}")
        segment["ratio"] = segment["value"] / limit
    return segments, shared


def read_shapes(path):
    grid = {}
    blocks = []
    with open(need_file(path, "grid shape list")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] not in ("grid", "block"):
                raise InputError(f"{path}:{number}: unreadable shape '{line.strip()}'")
            box = [float(value) for value in fields[2:6]]
            if fields[0] == "grid":
                grid.setdefault(fields[1], []).append(box)
            else:
                blocks.append(box)
    if not grid:
        raise InputError(f"{path} holds no grid shape")
    return grid, blocks


class BoxIndex:
    def __init__(self, boxes, bucket=20.0):
        self.bucket = bucket
        self.cells = {}
        for box in boxes:
            for column in range(int(box[0] // bucket), int(box[2] // bucket) + 1):
                for row in range(int(box[1] // bucket), int(box[3] // bucket) + 1):
                    self.cells.setdefault((column, row), []).append(box)

    def holding(self, x, y):
        return [box for box in self.cells.get((int(x // self.bucket), int(y // self.bucket)), ())
                if inside(box, x, y, margin=0.0)]


def judge_by_owner(segments, grid, blocks):
    # Judge wires that run along a grid shape, or lie in a block or pad. The rest lie in a standard cell's own
    # pins or cross a grid shape sideways, where the solver slices merged shapes into slivers.
    indexes = {layer: BoxIndex(boxes) for layer, boxes in grid.items()}
    block_index = BoxIndex(blocks) if blocks else None
    judged, cells, across = [], [], []
    for segment in segments:
        if segment["kind"] == "via":
            judged.append(segment)
            continue
        x0, y0, x1, y1 = segment["at"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if block_index and block_index.holding(x, y):
            judged.append(segment)
            continue
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        index = indexes.get(segment["layer"])
        holding = index.holding(x, y) if index else []
        if any((box[2] - box[0] >= box[3] - box[1]) == horizontal or box[2] - box[0] == box[3] - box[1]
               for box in holding):
            judged.append(segment)
        elif holding:
            across.append(segment)
        else:
            cells.append(segment)
    return judged, cells, across


def worst_by_layer(segments):
    worst = {}
    for segment in segments:
        best = worst.get(segment["layer"])
        if best is None or segment["ratio"] > best["ratio"]:
            worst[segment["layer"]] = segment
    return worst


# Supply pads of the chip

def read_pads(path):
    core = None
    rings = []
    pads = []
    with open(need_file(path, "pad list")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "ring":
                rings.append((fields[1], [float(value) for value in fields[2:6]]))
            elif fields[0] == "pad":
                pads.append({"name": fields[1], "box": [float(value) for value in fields[2:6]],
                             "bond": fields[6], "bond_box": [float(value) for value in fields[7:11]]})
    if core is None:
        raise InputError(f"{path} gives no core area")
    return core, rings, pads


def inside(box, x, y, margin=1e-4):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def pad_side(box, core):
    if box[2] <= core[0]:
        return "west"
    if box[0] >= core[2]:
        return "east"
    if box[3] <= core[1]:
        return "south"
    if box[1] >= core[3]:
        return "north"
    raise InputError(f"pad at {box} does not lie outside the core")


def pad_figures(tech, rows, segments, core, rings, pads):
    if not pads:
        raise InputError("no supply pad feeds the net")
    if not rings:
        raise InputError("the net has no core ring")
    ring_box = [min(box[0] for _, box in rings), min(box[1] for _, box in rings),
                max(box[2] for _, box in rings), max(box[3] for _, box in rings)]
    results = []
    for pad in pads:
        side = pad_side(pad["box"], core)
        bond = pad["bond_box"]

        # Current through the pad: every segment that leaves its bond pad
        amps = 0.0
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            if inside(bond, x0, y0) != inside(bond, x1, y1):
                amps += current

        # Straps from the pad ring to the core ring, cut halfway across the gap between them
        box = pad["box"]
        if side == "west":
            across, cut, low, high = 0, (box[2] + ring_box[0]) / 2, box[1], box[3]
        elif side == "east":
            across, cut, low, high = 0, (box[0] + ring_box[2]) / 2, box[1], box[3]
        elif side == "south":
            across, cut, low, high = 1, (box[3] + ring_box[1]) / 2, box[0], box[2]
        else:
            across, cut, low, high = 1, (box[1] + ring_box[3]) / 2, box[0], box[2]
        side_low, side_high = (ring_box[1], ring_box[3]) if across == 0 else (ring_box[0], ring_box[2])
        crossing = []
        for segment in segments:
            if segment["kind"] != "wire":
                continue
            x0, y0, x1, y1 = segment["at"]
            start, end = (x0, x1) if across == 0 else (y0, y1)
            lateral = (y0, y1) if across == 0 else (x0, x1)
            if start == end or lateral[0] != lateral[1]:
                continue
            if min(start, end) <= cut <= max(start, end) and side_low <= lateral[0] <= side_high:
                crossing.append((lateral[0], segment))

        # The pad's own straps, or else the nearest strap each way along the pad ring on its side
        straps = [segment for position, segment in crossing if low <= position <= high]
        own = bool(straps)
        if not own:
            below = [item for item in crossing if item[0] < low]
            above = [item for item in crossing if item[0] > high]
            if below:
                straps.append(max(below, key=lambda item: item[0])[1])
            if above:
                straps.append(min(above, key=lambda item: item[0])[1])

        # Pad ring rails at each end of the pad, cut just beyond it
        edges = []
        for position in (low - RAIL_CUT_OFFSET, high + RAIL_CUT_OFFSET):
            capacity = 0.0
            for segment in segments:
                if segment["kind"] != "wire":
                    continue
                x0, y0, x1, y1 = segment["at"]
                along = (y0, y1) if across == 0 else (x0, x1)
                level = (x0, x1) if across == 0 else (y0, y1)
                if along[0] == along[1] or level[0] != level[1]:
                    continue
                outside = {"west": level[0] < ring_box[0], "east": level[0] > ring_box[2],
                           "south": level[0] < ring_box[1], "north": level[0] > ring_box[3]}[side]
                if outside and min(along) < position < max(along):
                    capacity += segment["width"] * tech["layers"][segment["layer"]]["limit"]
            edges.append(capacity)
        if min(edges) <= 0.0:
            raise InputError(f"the pad ring carries no {pad['name']} current past one of its ends")
        rail_capacity = min(edges)

        strap_capacity = sum(segment["width"] * tech["layers"][segment["layer"]]["limit"] for segment in straps)
        if own:
            bound = 1000.0 * amps / strap_capacity
        elif straps:
            bound = max(1000.0 * amps / strap_capacity, 1000.0 * amps / rail_capacity)
        else:
            bound = 1000.0 * amps / rail_capacity
        results.append({
            "name": pad["name"], "side": side, "amps": amps, "own": own, "count": len(straps),
            "strap_amps": sum(segment["amps"] for segment in straps),
            "layers": sorted({segment["layer"] for segment in straps}),
            "width": min((segment["width"] for segment in straps), default=0.0),
            "strap_ratio": max((segment["ratio"] for segment in straps), default=0.0),
            "rail_capacity": rail_capacity, "bound_ratio": bound,
        })
    return results


def analyse(tech, stem, level, net, volts, listed_watts, pads_file=None):
    log_path = stem + ".log"
    with open(need_file(log_path, "grid log")) as handle:
        log = handle.read()
    power = re.search(r"Total power\s*:\s*([0-9.eE+-]+)\s*W", log)
    if not power:
        raise InputError(f"{log_path} reports no total power")
    loaded = re.search(r"loaded with ([0-9.eE+-]+) W", log)
    if not loaded:
        raise InputError(f"{log_path} reports no loaded power")
    solved_watts, loaded_watts = float(power.group(1)), float(loaded.group(1))
    if abs(loaded_watts - listed_watts) > 1e-3 * listed_watts:
        raise InputError(f"{level} {net}: {loaded_watts:.6e} W loaded of the {listed_watts:.6e} W listed, "
                         "so some instance names did not match the database")
    if abs(solved_watts - loaded_watts) > 0.01 * loaded_watts:
        raise InputError(f"{level} {net}: the solver placed {solved_watts:.3e} W of the {loaded_watts:.3e} W loaded, "
                         "so some loaded instances have no supply pin on the grid")
    rows = read_em(stem + ".em.csv")
    keys = {node_key(r[0], r[1], r[2], tech["dbu"]) + "|" + node_key(r[3], r[4], r[5], tech["dbu"]) for r in rows}
    resistances = read_resistances(stem + ".sp", keys)
    all_segments, shared = segment_figures(tech, rows, resistances, tech["dbu"])
    grid, blocks = read_shapes(stem + ".shapes")
    segments, cells, across = judge_by_owner(all_segments, grid, blocks)
    result = {"level": level, "net": net, "watts": loaded_watts, "amps": loaded_watts / volts, "segments": len(segments),
              "shared": shared, "worst": worst_by_layer(segments), "cells": len(cells), "across": len(across),
              "cell_amps": max((segment["amps"] for segment in cells), default=0.0),
              "cell_width": min((segment["width"] for segment in cells), default=0.0), "pads": None}
    if pads_file:
        core, rings, pads = read_pads(pads_file)
        result["pads"] = pad_figures(tech, rows, segments, core, rings, pads)
        ring_box = [min(box[0] for _, box in rings), min(box[1] for _, box in rings),
                    max(box[2] for _, box in rings), max(box[3] for _, box in rings)]
        result["outside"] = worst_by_layer([segment for segment in segments
                                            if not inside(ring_box, *segment["at"][:2], margin=0.0)
                                            or not inside(ring_box, *segment["at"][2:], margin=0.0)])
        pad_sum = sum(pad["amps"] for pad in result["pads"])
        if abs(pad_sum - result["amps"]) > PAD_SUM_TOLERANCE * result["amps"]:
            raise InputError(f"{level} {net}: the pads carry {1000 * pad_sum:.2f} mA, not the "
                             f"{1000 * result['amps']:.2f} mA that the cells draw")
    return result


# Whole check

def kit_defaults():
    libs = os.path.join(KIT, "lib")
    return {
        "plane_libs": [os.path.join(libs, "sg13g2_stdcell_slow_1p08V_125C.lib"),
                       os.path.join(ROOT, "build/flow/kit", SRAM + "_slow_1p08V_125C.lib")],
        "chip_libs": [os.path.join(libs, "sg13g2_stdcell_slow_1p08V_125C.lib"),
                      os.path.join(libs, "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
                      os.path.join(ROOT, "build/flow/plane/views", PLANE + "_slow.lib")],
    }


def measure(options, tech):
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    for path in options.plane_libs + options.chip_libs:
        need_file(path, "Liberty file")
    for path in (options.plane_odb, options.plane_sdc, options.plane_spef, options.chip_odb, options.chip_sdc,
                 options.chip_spef):
        need_file(path, "flow result")
    volts = liberty_voltage(options.plane_libs[0])
    resistance = " ".join(f"{name} {layer['ohms']}" for name, layer in tech["layers"].items()
                          if layer["ohms"] is not None)
    say(f"current density: slow corner at {volts} V, outputs in {folder}")

    # Instance power of both levels
    power_steps = {
        "plane_power": {"CD_STEP": "power", "CD_ODB": options.plane_odb, "CD_LIBS": " ".join(options.plane_libs),
                        "CD_SDC": options.plane_sdc, "CD_SPEF": options.plane_spef,
                        "CD_POWER_OUT": os.path.join(folder, "plane_power.txt")},
        "chip_power": {"CD_STEP": "power", "CD_ODB": options.chip_odb, "CD_LIBS": " ".join(options.chip_libs),
                       "CD_SDC": options.chip_sdc, "CD_SPEF": options.chip_spef,
                       "CD_POWER_OUT": os.path.join(folder, "chip_power.txt")},
        "chip_feeds": {"CD_STEP": "feeds", "CD_ODB": options.chip_odb, "CD_NETS": " ".join(options.nets),
                       "CD_MACRO": PLANE, "CD_PIN_LAYER": PIN_LAYER,
                       "CD_FEEDS_OUT": os.path.join(folder, "plane_feeds.txt")},
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {name: pool.submit(run_step, name, settings, folder) for name, settings in power_steps.items()}
        for future in futures.values():
            future.result()

    plane_powers = read_powers(power_steps["plane_power"]["CD_POWER_OUT"])
    plane_watts = sum(watts for _, _, watts in plane_powers)
    chip_powers = read_powers(power_steps["chip_power"]["CD_POWER_OUT"])
    pad_watts = sum(watts for _, master, watts in chip_powers if PAD.match(master))
    planes = [name for name, master, _ in chip_powers if master == PLANE]
    top_powers = [(name, watts) for name, master, watts in chip_powers if not PAD.match(master) and master != PLANE]
    top_watts = sum(watts for _, watts in top_powers)
    if not planes:
        raise InputError(f"the chip holds no {PLANE}")
    write_powers(os.path.join(folder, "plane_load.txt"), [(name, watts) for name, _, watts in plane_powers])
    write_powers(os.path.join(folder, "chip_load.txt"), top_powers + [(name, plane_watts) for name in planes])
    power = {"plane": plane_watts, "top": top_watts, "pads": pad_watts, "planes": len(planes),
             "chip": top_watts + len(planes) * plane_watts, "volts": volts}
    say(f"current density: plane {1000 * plane_watts:.3f} mW, top {1000 * top_watts:.3f} mW, "
        f"pads {1000 * pad_watts:.3f} mW left out")

    # Feed points of each plane in the chip, grouped where they coincide
    feeds = {}
    with open(need_file(power_steps["chip_feeds"]["CD_FEEDS_OUT"], "plane feed list")) as handle:
        for line in handle:
            net, inst, x, y, size = line.split()
            feeds.setdefault((net, inst), []).append((x, y, size))
    groups = {}
    for net in options.nets:
        for inst in planes:
            points = tuple(sorted(feeds.get((net, inst), [])))
            if not points:
                raise InputError(f"no {net} via reaches {inst} from the chip's straps")
            groups.setdefault((net, points), []).append(inst)

    # Solve every grid
    grid_steps = {}
    for net in options.nets:
        stem = os.path.join(folder, f"chip_{net}")
        open(stem + ".vsrc", "w").close()
        grid_steps[f"chip_{net}"] = {
            "CD_STEP": "grid", "CD_ODB": options.chip_odb, "CD_NET": net, "CD_VOLTS": str(volts),
            "CD_RESISTANCE": resistance, "CD_POWER_IN": os.path.join(folder, "chip_load.txt"),
            "CD_PAD_MASTER": SUPPLY_PADS[net], "CD_BOND_MASTER": BOND_PAD,
            "CD_PADS_OUT": stem + ".pads", "CD_SHAPES_OUT": stem + ".shapes", "CD_VSRC": stem + ".vsrc",
            "CD_STEM": stem}
    plane_runs = {}
    for (net, points), insts in sorted(groups.items(), key=lambda item: (item[0][0], item[1])):
        name = f"plane_{net}_{insts[0]}"
        stem = os.path.join(folder, name)
        with open(stem + ".vsrc", "w") as handle:
            for x, y, size in points:
                handle.write(f"{x},{y},{size},{volts}\n")
        plane_runs[name] = (net, insts)
        grid_steps[name] = {
            "CD_STEP": "grid", "CD_ODB": options.plane_odb, "CD_NET": net, "CD_VOLTS": str(volts),
            "CD_RESISTANCE": resistance, "CD_POWER_IN": os.path.join(folder, "plane_load.txt"),
            "CD_PAD_MASTER": "", "CD_BOND_MASTER": "",
            "CD_PADS_OUT": stem + ".pads", "CD_SHAPES_OUT": stem + ".shapes", "CD_VSRC": stem + ".vsrc",
            "CD_STEM": stem}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {name: pool.submit(run_step, name, settings, folder) for name, settings in grid_steps.items()}
        for future in futures.values():
            future.result()

    results = []
    for net in options.nets:
        stem = os.path.join(folder, f"chip_{net}")
        results.append(analyse(tech, stem, "chip", net, volts, power["chip"], stem + ".pads"))
        say(f"current density: chip {net} read, {results[-1]['segments']} segments")
    for name, (net, insts) in sorted(plane_runs.items()):
        result = analyse(tech, os.path.join(folder, name), "plane", net, volts, power["plane"])
        result["feeds"] = insts
        results.append(result)
        say(f"current density: plane {net} fed as in {', '.join(insts)} read, {result['segments']} segments")
    return power, results


def layer_table(tech, worst):
    lines = [f"  {'Layer':<11}{'Worst':>10}{'Limit':>8}{'Ratio':>8}{'Current mA':>12}{'Width/cuts':>12}  Where (um)"]
    for name in tech["order"]:
        segment = worst.get(name)
        if segment is None:
            continue
        x0, y0, x1, y1 = segment["at"]
        where = f"{x0:.2f},{y0:.2f}" if (x0, y0) == (x1, y1) else f"{x0:.2f},{y0:.2f} to {x1:.2f},{y1:.2f}"
        lines.append(f"  {name:<11}{segment['value']:>10.4f}{tech['layers'][name]['limit']:>8g}"
                     f"{segment['ratio']:>8.4f}{1000 * segment['amps']:>12.4f}{segment['width']:>12.3f}  {where}")
    return lines


def report(tech, power, results, options):
    lines = ["Current density of the supply grids", ""]
    lines.append("Limits: DCCURRENTDENSITY AVERAGE of the technology LEF, in mA per um of width for wires and mA per")
    lines.append(f"cut for vias ({options.tech_lef}). The LEF states no temperature for them.")
    lines.append("")
    lines.append(f"{'Layer':<12}{'Limit':>8}  {'Unit':<10}")
    for name in tech["order"]:
        layer = tech["layers"][name]
        if layer["limit"] is not None:
            unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
            lines.append(f"{name:<12}{layer['limit']:>8g}  {unit:<10}")
    lines += [
        "",
        f"Power: slow corner Liberty at {power['volts']} V, routed databases with their SPEF and SDC, the clocks propagated",
        "and every other activity at the tool's defaults, as in the flow's final report.",
        f"Plane {1000 * power['plane']:.3f} mW. Top {1000 * power['top']:.3f} mW without its pads, plus "
        f"{power['planes']} planes at the plane's own {1000 * power['plane']:.3f} mW each, "
        f"{1000 * power['chip']:.3f} mW in all.",
        f"The pads' own {1000 * power['pads']:.3f} mW is left out, because it is drawn from the pad ring's supplies,",
        "not from the core grid. Resistances are the technology LEF's.",
        "",
    ]
    worst_ratio = 0.0
    for result in results:
        title = f"{result['level'].capitalize()} {result['net']}, {1000 * result['amps']:.2f} mA"
        if result["level"] == "plane":
            title += f", fed where the chip's vias land as for {', '.join(result['feeds'])}"
        else:
            title += ", fed at the bond pads of its supply pads"
        lines.append(title)
        lines += layer_table(tech, result["worst"])
        worst_ratio = max([worst_ratio] + [segment["ratio"] for segment in result["worst"].values()])
        if result["cells"]:
            lines += [
                f"  Not judged: {result['cells']} segments in standard cells' own supply pins, which are the library's,",
                f"  and {result['across']} that cross a rail or strap sideways. The solver slices merged pin shapes into",
                f"  slivers (down to {result['cell_width']:.3f} um), so their density means nothing. The largest current "
                f"in a cell's pins is {1000 * result['cell_amps']:.3f} mA.",
            ]
        if result["shared"]:
            lines.append(f"  {result['shared']} segments share their end points with another; each took the narrower.")
        if result["pads"]:
            lines.append("")
            lines.append("  Outside the core ring: the pad ring's rails and the straps to the core ring")
            lines += layer_table(tech, result["outside"])
            lines.append("")
            lines.append(f"  {'Pad':<14}{'Side':<7}{'Pad mA':>8}{'Straps':>8}{'Strap mA':>10}{'Layer':>11}"
                         f"{'Width um':>10}{'Strap ratio':>13}{'Ring mA':>9}{'Pad ratio':>11}")
            for pad in result["pads"]:
                straps = f"{pad['count']}{'' if pad['own'] else '*'}"
                lines.append(f"  {pad['name']:<14}{pad['side']:<7}{1000 * pad['amps']:>8.3f}{straps:>8}"
                             f"{1000 * pad['strap_amps']:>10.3f}{'/'.join(pad['layers']) or '-':>11}"
                             f"{pad['width']:>10.2f}{pad['strap_ratio']:>13.4f}{pad['rail_capacity']:>9.0f}"
                             f"{pad['bound_ratio']:>11.4f}")
                worst_ratio = max(worst_ratio, pad["strap_ratio"], pad["bound_ratio"])
            lines += [
                "  Pad mA leaves the pad's bond pad. The straps join the pad ring to the core ring over the pad or,",
                "  marked *, where the pad has none, they are the nearest one each way along the pad ring on its",
                "  side (0* where its side has none at all). Strap mA is their current, the width the narrowest",
                "  and the strap ratio their worst segment. Ring mA is what the pad ring's rails may carry past",
                "  the narrower end of the pad, at the LEF's limits. The pad ratio assumes that all of the pad's",
                "  current takes its own straps, or else both the narrower end of the pad ring and the nearest",
                "  straps, although the analysis spreads it further.",
            ]
        lines.append("")
    lines.append(f"Worst ratio {worst_ratio:.4f} (at most 1.0)")
    return "\n".join(lines) + "\n", worst_ratio


# Broken inputs must stop the check

def self_test():
    say("current density: self-test on broken inputs")
    failures = 0
    tech_text = ("UNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
                 "LAYER Metal1\n  TYPE ROUTING ;\n  RESISTANCE RPERSQ 0.1 ;\n  DCCURRENTDENSITY AVERAGE 1 ;\nEND Metal1\n"
                 "LAYER Via1\n  TYPE CUT ;\n  RESISTANCE 20 ;\n  DCCURRENTDENSITY AVERAGE 0.4 ;\nEND Via1\n"
                 "LAYER Metal2\n  TYPE ROUTING ;\n  RESISTANCE RPERSQ 0.1 ;\nEND Metal2\n")
    with tempfile.TemporaryDirectory() as folder:
        lef = os.path.join(folder, "tech.lef")
        with open(lef, "w") as handle:
            handle.write(tech_text)
        tech = read_tech(lef)
        em = os.path.join(folder, "grid.em.csv")
        spice = os.path.join(folder, "grid.sp")

        def grid(rows, resistors):
            with open(em, "w") as handle:
                handle.write(",".join(EM_HEADER) + "\n")
                for row in rows:
                    handle.write(",".join(str(value) for value in row) + "\n")
            with open(spice, "w") as handle:
                for index, (first, second, ohms) in enumerate(resistors):
                    handle.write(f"R{index} Node_{first} Node_{second} R={ohms:e}\n")
            found = read_em(em)
            keys = {node_key(r[0], r[1], r[2], 1000) + "|" + node_key(r[3], r[4], r[5], 1000) for r in found}
            return segment_figures(tech, found, read_resistances(spice, keys), 1000)

        # A 10 um run of a 0.5 um Metal1 wire at 1 mA is 2 mA/um, twice its limit
        over = grid([("Metal1", 0.0, 0.0, "Metal1", 10.0, 0.0, 1e-3)], [("Metal1_0_0", "Metal1_10000_0", 2.0)])
        result = {"level": "plane", "net": "VDD", "amps": 1e-3, "shared": 0, "worst": worst_by_layer(over[0]),
                  "cells": 0, "across": 0, "pads": None, "feeds": ["u_test"]}
        power = {"plane": 1e-3, "top": 0.0, "pads": 0.0, "planes": 1, "chip": 1e-3, "volts": 1.0}
        _, ratio = report(tech, power, [result], argparse.Namespace(tech_lef=lef))
        if abs(ratio - 2.0) < 1e-9:
            say("current density: self-test PASS a wire at twice its limit gives a worst ratio of 2.0, which fails")
        else:
            say(f"current density: self-test FAIL a wire at twice its limit gives a worst ratio of {ratio}")
            failures += 1

        # Two cuts at 0.2 mA each are at half their limit
        under = grid([("Metal1", 1.0, 1.0, "Metal2", 1.0, 1.0, 4e-4)], [("Metal1_1000_1000", "Metal2_1000_1000", 10.0)])
        ratio = under[0][0]["ratio"]
        if abs(ratio - 0.5) < 1e-9 and abs(under[0][0]["width"] - 2.0) < 1e-9:
            say("current density: self-test PASS a via of two cuts at 0.4 mA reads ratio 0.5")
        else:
            say(f"current density: self-test FAIL a via of two cuts at 0.4 mA reads {under[0][0]}")
            failures += 1

        cases = [
            ("a segment without a resistor",
             lambda: grid([("Metal1", 0.0, 0.0, "Metal1", 5.0, 0.0, 1e-4)], [("Metal1_0_0", "Metal1_9000_0", 1.0)])),
            ("a layer without a limit",
             lambda: grid([("Metal2", 0.0, 0.0, "Metal2", 5.0, 0.0, 1e-4)], [("Metal2_0_0", "Metal2_5000_0", 1.0)])),
            ("a missing technology LEF", lambda: read_tech(os.path.join(folder, "absent.lef"))),
            ("a missing routed database", lambda: need_file(os.path.join(folder, "absent.odb"), "flow result")),
            ("a current file with a foreign header", lambda: read_em(lef)),
        ]
        for name, case in cases:
            try:
                case()
            except InputError as error:
                say(f"current density: self-test PASS {name} stops the check ({error})")
            else:
                say(f"current density: self-test FAIL {name} went through")
                failures += 1
    return failures


def main():
    defaults = kit_defaults()
    parser = argparse.ArgumentParser(description="Current density of the plane's and the chip's supply grids")
    parser.add_argument("--plane-odb", default=os.path.join(PLANE_RESULTS, "6_final.odb"))
    parser.add_argument("--plane-sdc", default=os.path.join(PLANE_RESULTS, "6_final.sdc"))
    parser.add_argument("--plane-spef", default=os.path.join(PLANE_RESULTS, "6_final.spef"))
    parser.add_argument("--chip-odb", default=os.path.join(CHIP_RESULTS, "6_final.odb"))
    parser.add_argument("--chip-sdc", default=os.path.join(CHIP_RESULTS, "6_final.sdc"))
    parser.add_argument("--chip-spef", default=os.path.join(CHIP_RESULTS, "6_final.spef"))
    parser.add_argument("--plane-libs", nargs="+", default=defaults["plane_libs"])
    parser.add_argument("--chip-libs", nargs="+", default=defaults["chip_libs"])
    parser.add_argument("--tech-lef", default=os.path.join(KIT, "lef", "sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"], choices=sorted(SUPPLY_PADS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "phys3", "current_density"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "phys3", "current_density.txt"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true", help="show that broken inputs stop the check")
    options = parser.parse_args()

    if options.self_test:
        failures = self_test()
        say(f"current density: self-test {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    # The sessions run in the output folder
    for name in ("plane_odb", "plane_sdc", "plane_spef", "chip_odb", "chip_sdc", "chip_spef", "tech_lef", "out", "report"):
        setattr(options, name, os.path.abspath(getattr(options, name)))
    options.plane_libs = [os.path.abspath(path) for path in options.plane_libs]
    options.chip_libs = [os.path.abspath(path) for path in options.chip_libs]

    start = time.time()
    try:
        tech = read_tech(options.tech_lef)
        power, results = measure(options, tech)
    except InputError as error:
        say(f"current density: FAIL {error}")
        return 1
    text, worst = report(tech, power, results, options)
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    verdict = "PASS" if worst <= 1.0 else "FAIL"
    say(f"current density: {verdict} worst ratio {worst:.4f}, report in {options.report}, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
