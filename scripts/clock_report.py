#!/usr/bin/env python3
# Clock arrivals on the flat die

import argparse
import fnmatch
import os
import shutil
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing as flat  # noqa: E402

ROOT = flat.ROOT
PLANES = flat.PLANES
SRAM_PREFIX = "RM_IHPSG13_"

# Port interfaces, first match wins
INTERFACES = [
    ("video", ["VID_*"]),
    ("codes", ["CODE_*"]),
    ("SPI", ["SPI_*"]),
    ("scan", ["SCAN_*"]),
    ("control", ["*"]),
]

# Ports that must have a register on their path in each mode
CODE_PORTS = [f"CODE_{color}[{bit}]" for color in "CMYK" for bit in range(6)]
REQUIRED_PORTS = {
    "func": ["VID_C", "VID_M", "VID_Y", "VID_K", "VID_LSYNC", "VID_PSYNC", "SPI_MOSI", "SPI_CS_N", "SPI_MISO"]
            + CODE_PORTS,
    "shift": [f"SCAN_IN[{index}]" for index in range(4)] + [f"SCAN_OUT[{index}]" for index in range(4)],
}
# Clocks that must reach registers, and the groups of CLK that must not be empty
REQUIRED_CLOCKS = {"func": ["CLK", "VCLK", "PCLK", "SCK"], "shift": ["CLK"]}
CLK_GROUPS = ["top", "SRAM"] + PLANES

# Port registers against the mean arrival of their clock, as sign-off judges them. The die holds
# macros (the planes and their SRAMs), so the wider of the two rules applies.
PORT_SKEW_SHARE = {"plain": 0.02, "macros": 0.03}
PORT_SKEW_LEAST_NS = {"plain": 0.3, "macros": 0.5}

# Modulator timing against the forwarded clock, and the uncertainty of the budget
MODULATOR_SETUP_NS = 4.7
MODULATOR_HOLD_NS = 1.0
SETUP_UNCERTAINTY_NS = 0.3
HOLD_UNCERTAINTY_NS = 0.05


# Write each message whole, since sessions report from several threads
def say(message):
    sys.stdout.write(message + "\n")
    sys.stdout.flush()


def interface_of(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "control"


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def ns(value, sign=False):
    if value is None:
        return "none"
    return f"{value:+.3f}" if sign else f"{value:.3f}"


# Sessions

def run_session(session, arguments):
    session.clocks = {}
    session.arrivals = {}
    session.port_registers = []
    session.forwarded = []
    session.plane_ports = []
    session.unclocked = []
    status, log_path = flat.start_session(session, arguments, "clock_report.tcl", "clock report", "chip")

    # Judge the link and the annotation as flat timing does, then read this script's own tables
    try:
        flat.read_session(session, status, log_path)
        read_clock_tables(session)
    except (OSError, KeyError, ValueError) as error:
        session.errors.append(f"unreadable session tables: {error}")
        session.clocks = {}
    verdict = "failed: " + "; ".join(session.errors) if session.errors else "done"
    say(f"clock report: {session.mode} {session.corner} {verdict} in {session.seconds:.0f} s")
    return session


def read_clock_tables(session):
    marker = os.path.join(session.directory, "clock_session.tsv")
    complete = False
    if os.path.isfile(marker):
        with open(marker) as handle:
            complete = any(line.rstrip("\n") == "complete\t1" for line in handle)
    if not complete:
        session.errors.append("the clock report did not complete")
        return
    for row in read_table(os.path.join(session.directory, "clocks.tsv")):
        session.clocks[row["clock"]] = {"period": float(row["period_ns"]), "generated": row["generated"] == "1"}
    for row in read_table(os.path.join(session.directory, "clock_arrivals.tsv")):
        if row["clock"] == "-":
            session.unclocked.append(row["pin"])
            continue
        early, late = number(row["early_ns"]), number(row["late_ns"])
        if early is None or late is None:
            session.errors.append(f"{row['pin']} has no {'early' if early is None else 'late'} arrival of {row['clock']}")
            continue
        session.arrivals[(row["clock"], row["pin"])] = {
            "cell": row["cell"], "early": early, "late": late, "arrival": (early + late) / 2}
    session.port_registers = read_table(os.path.join(session.directory, "port_registers.tsv"))
    session.forwarded = read_table(os.path.join(session.directory, "forwarded.tsv"))
    session.plane_ports = read_table(os.path.join(session.directory, "plane_port_registers.tsv"))


# Insertion delay

def group_of(pin, cell):
    if cell.startswith(SRAM_PREFIX):
        return "SRAM"
    for plane in PLANES:
        if pin.startswith(plane + "/"):
            return plane
    return "top"


def spread(values):
    return {"count": len(values), "min": min(values), "max": max(values), "mean": statistics.mean(values),
            "skew": max(values) - min(values)}


# Sum up each clock by group, and over every flip-flop of the clock (SRAM pins apart) as "flops"
def insertion_delay(session):
    found = {}
    for (clock, pin), entry in session.arrivals.items():
        group = group_of(pin, entry["cell"])
        clock_groups = found.setdefault(clock, {})
        clock_groups.setdefault(group, []).append(entry["arrival"])
        if group != "SRAM":
            clock_groups.setdefault("flops", []).append(entry["arrival"])
    return {clock: {group: spread(values) for group, values in groups.items()} for clock, groups in found.items()}


def check_insertion(session, delays, failures):
    for clock in REQUIRED_CLOCKS[session.mode]:
        if clock not in delays:
            failures.append(f"missing: {session.mode} {session.corner}: {clock} reaches no register")
    for group in CLK_GROUPS:
        if group not in delays.get("CLK", {}):
            failures.append(f"missing: {session.mode} {session.corner}: no CLK arrival in the group {group}")
    if session.unclocked:
        failures.append(f"missing: {session.mode} {session.corner}: {len(session.unclocked)} register clock pins "
                        f"without a propagated clock, first {session.unclocked[0]}")


# Port registers

def port_rule(period, macros=True):
    kind = "macros" if macros else "plain"
    return max(PORT_SKEW_SHARE[kind] * period, PORT_SKEW_LEAST_NS[kind])


# Hold each port register against the mean of its clock over the die
def port_skew(session, delays, failures):
    macros = "SRAM" in delays.get("CLK", {})
    found = {}
    for row in session.port_registers:
        key = (row["clock"], row["pin"])
        entry = session.arrivals.get(key)
        if entry is None:
            failures.append(f"missing: {session.mode} {session.corner}: no {row['clock']} arrival at {row['pin']}, "
                            f"the register of {row['port']}")
            continue
        mean = delays[row["clock"]]["flops"]["mean"]
        found.setdefault((interface_of(row["port"]), row["clock"]), []).append({
            "port": row["port"], "direction": row["direction"], "pin": row["pin"], "arrival": entry["arrival"],
            "offset": entry["arrival"] - mean})

    seen = {row["port"] for row in session.port_registers}
    for port in REQUIRED_PORTS[session.mode]:
        if port not in seen:
            failures.append(f"missing: {session.mode} {session.corner}: no register found on the path of {port}")

    results = []
    order = [name for name, _ in INTERFACES]
    for (interface, clock), rows in sorted(found.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        rows.sort(key=lambda row: (row["port"], row["pin"]))
        registers = {row["pin"]: row for row in rows}
        arrivals = [row["arrival"] for row in registers.values()]
        worst = max(registers.values(), key=lambda row: abs(row["offset"]))
        limit = port_rule(session.clocks[clock]["period"], macros)
        figures = {"registers": len(registers), "min": min(arrivals), "max": max(arrivals),
                   "spread": max(arrivals) - min(arrivals), "mean": delays[clock]["flops"]["mean"],
                   "worst": worst, "limit": limit, "pass": abs(worst["offset"]) <= limit}
        if not figures["pass"]:
            over = sum(abs(row["offset"]) > limit for row in registers.values())
            failures.append(f"port skew: {session.mode} {session.corner} {interface} against {clock}: {worst['pin']} "
                            f"at {worst['arrival']:.3f} ns is {worst['offset']:+.3f} ns from the mean "
                            f"{figures['mean']:.3f} ns (limit {limit:.3f}); {over} of {len(registers)} over")
        results.append((interface, clock, rows, figures))
    return results


# Forwarded clocks

# Hold d - f of each code pad to the budget, for setup and hold
def forwarded_budget(session, failures):
    rows = []
    for entry in session.forwarded:
        half_period = session.clocks[entry["capture"]]["period"] / 2
        setup_limit = half_period - MODULATOR_SETUP_NS - SETUP_UNCERTAINTY_NS
        hold_limit = -half_period + MODULATOR_HOLD_NS + HOLD_UNCERTAINTY_NS
        d_early, d_late = float(entry["d_early_ns"]), float(entry["d_late_ns"])
        f_early, f_late = float(entry["f_early_ns"]), float(entry["f_late_ns"])
        row = {"port": entry["port"], "clock": entry["capture"], "d_early": d_early, "d_late": d_late,
               "f_early": f_early, "f_late": f_late, "setup": d_late - f_early, "hold": d_early - f_late,
               "setup_limit": setup_limit, "hold_limit": hold_limit,
               "setup_slack": number(entry["setup_slack_ns"]), "hold_slack": number(entry["hold_slack_ns"])}
        row["setup_margin"] = setup_limit - row["setup"]
        row["hold_margin"] = row["hold"] - hold_limit
        if row["setup_margin"] < 0:
            failures.append(f"forwarded setup: {session.corner} {row['port']} d - f = {row['setup']:+.3f} ns "
                            f"against {row['clock']}, above {setup_limit:+.3f}")
        if row["hold_margin"] < 0:
            failures.append(f"forwarded hold: {session.corner} {row['port']} d - f = {row['hold']:+.3f} ns "
                            f"against {row['clock']}, below {hold_limit:+.3f}")
        rows.append(row)
    expected = {port: "FCLK0" if port[5] in "CM" else "FCLK1" for port in CODE_PORTS}
    measured = {row["port"]: row["clock"] for row in rows}
    for port, clock in expected.items():
        if measured.get(port) != clock:
            failures.append(f"missing: func {session.corner}: no d - f for {port} against {clock}")
    return rows


# Summary

def write_report(path, arguments, sessions, results, failures):
    lines = ["Clock arrivals on the flat die", "==============================", ""]
    lines += [
        "Each mode and corner is one session on the flat die: the chip's routed netlist with the plane's gate",
        "netlist in its four instances, sign-off's SPEF of both levels at the session's corner, the mode's",
        "constraints and propagated clocks. An arrival is the clock's latency at a register clock pin from the",
        "clock's edge at its source port, taken midway between the early and the late arrival (5% derates both",
        "ways), as sign-off takes it. Times are in ns.",
        "",
        "Inputs:",
        "",
    ]
    lines += flat.input_lines(arguments)

    # Insertion delay
    lines += ["", "Insertion delay", "---------------", ""]
    lines += ["Registers are the flip-flops of the top and of each plane (reached through the plane's own clock",
              "gate and tree), and the SRAM clock pins apart. Skew is the largest less the smallest arrival.", ""]
    header = ["Mode", "Corner", "Clock", "Group", "Registers", "Min", "Max", "Mean", "Skew"]
    rows = []
    for session in sessions:
        delays = results[session]["delays"]
        for clock in sorted(delays, key=lambda name: list(session.clocks).index(name)):
            for group in ["top", "SRAM"] + PLANES:
                if group in delays[clock]:
                    figures = delays[clock][group]
                    rows.append([session.mode, session.corner, clock, group, figures["count"], ns(figures["min"]),
                                 ns(figures["max"]), ns(figures["mean"]), ns(figures["skew"])])
    lines += flat.table(header, rows)
    lines += ["", "Balance of the CLK tree against the planes' insertion delay (plane flops, all four planes):", ""]
    header = ["Mode", "Corner", "Top CLK mean", "Plane flop mean", "Plane less top", "SRAM mean",
              "Plane means (c, m, y, k)"]
    rows = []
    for session in sessions:
        clk = results[session]["delays"].get("CLK", {})
        plane_values = [entry["arrival"] for (clock, pin), entry in session.arrivals.items()
                        if clock == "CLK" and group_of(pin, entry["cell"]) in PLANES]
        if "top" not in clk or not plane_values:
            rows.append([session.mode, session.corner, "none", "none", "none", "none", "none"])
            continue
        plane_mean = statistics.mean(plane_values)
        rows.append([session.mode, session.corner, ns(clk["top"]["mean"]), ns(plane_mean),
                     ns(plane_mean - clk["top"]["mean"], True), ns(clk.get("SRAM", {}).get("mean")),
                     ", ".join(ns(clk[plane]["mean"]) if plane in clk else "none" for plane in PLANES)])
    lines += flat.table(header, rows)
    lines += ["", "Each plane against the top's registers at its pins: the mean CLK arrival at the top's registers",
              "that launch into the plane's inputs or capture from its outputs, and at the plane's own registers",
              "behind the same pins.", ""]
    header = ["Mode", "Corner", "Plane", "Top registers", "Top mean", "Plane registers", "Plane mean",
              "Plane less top"]
    rows = []
    for session in sessions:
        for plane in PLANES:
            means = []
            counts = []
            for side in ("top", "plane"):
                values = [session.arrivals[("CLK", row["pin"])]["arrival"] for row in session.plane_ports
                          if row["plane"] == plane and row["side"] == side and ("CLK", row["pin"]) in session.arrivals]
                counts.append(len(values))
                means.append(statistics.mean(values) if values else None)
            if None in means:
                failures.append(f"missing: {session.mode} {session.corner}: {plane} has no CLK register on its "
                                f"{'top' if means[0] is None else 'plane'} side")
                rows.append([session.mode, session.corner, plane, counts[0], "none", counts[1], "none", "none"])
                continue
            rows.append([session.mode, session.corner, plane, counts[0], ns(means[0]), counts[1], ns(means[1]),
                         ns(means[1] - means[0], True)])
    lines += flat.table(header, rows)

    # Port registers
    lines += ["", "Skew at port registers", "----------------------", ""]
    lines += [
        "A port register captures an input port or launches an output port on a path with an input or output",
        "delay. Its offset is its arrival less the mean over every flip-flop of its clock on the die (SRAM clock",
        "pins apart). Sign-off holds every port register within 2% of the period or 300 ps of that mean, and",
        "within 3% or 500 ps on a die with macros, whichever is wider. This die holds macros. Note that the",
        "CLK mean counts the planes' flops, so it lies above the mean of the top's own flops that sign-off",
        "takes at the chip level (see the balance table above).",
        "",
    ]
    header = ["Mode", "Corner", "Interface", "Clock", "Registers", "Min", "Max", "Spread", "Clock mean",
              "Worst offset", "Limit", "Result"]
    rows = []
    for session in sessions:
        for interface, clock, _, figures in results[session]["ports"]:
            rows.append([session.mode, session.corner, interface, clock, figures["registers"], ns(figures["min"]),
                         ns(figures["max"]), ns(figures["spread"]), ns(figures["mean"]),
                         ns(figures["worst"]["offset"], True), ns(figures["limit"]),
                         "pass" if figures["pass"] else "FAIL"])
    lines += flat.table(header, rows)
    for session in sessions:
        lines += ["", f"Port registers in {session.mode} at the {session.corner} corner:", ""]
        header = ["Interface", "Port", "Clock", "Register clock pin", "Arrival", "Offset"]
        rows = []
        for interface, clock, port_rows, _ in results[session]["ports"]:
            for row in port_rows:
                rows.append([interface, row["port"], clock, row["pin"], ns(row["arrival"]),
                             ns(row["offset"], True)])
        lines += flat.table(header, rows) if rows else ["none"]

    # Forwarded clocks
    lines += ["", "Forwarded clocks", "----------------", ""]
    lines += [
        "d is the code's arrival at its pad from the rising PCLK edge at the PCLK pad, and f the arrival of the",
        "rising FCLK edge at its pad from the falling PCLK edge that makes it. Setup takes the late d against",
        "the early f, and hold the early d against the late f. The setup limit is half the PCLK period less",
        "the modulator's 4.7 ns setup and 0.3 ns of uncertainty (+0.21 ns), and the hold limit is the",
        "modulator's 1.0 ns hold and 0.05 ns of uncertainty less half the period (-4.16 ns). Note that the",
        "timer's slack also counts the 0.208 ns of PCLK duty cycle that the constraints add, and credits the",
        "common part of the PCLK tree, which d - f leaves out.",
        "",
    ]
    header = ["Corner", "Pad", "FCLK", "d early", "d late", "f early", "f late", "Setup d-f", "Margin", "Hold d-f",
              "Margin", "Slack setup", "Slack hold"]
    rows = []
    worst_rows = []
    for session in sessions:
        forwarded = results[session]["forwarded"]
        if not forwarded:
            continue
        for row in forwarded:
            rows.append([session.corner, row["port"], row["clock"], ns(row["d_early"]), ns(row["d_late"]),
                         ns(row["f_early"]), ns(row["f_late"]), ns(row["setup"], True),
                         ns(row["setup_margin"], True), ns(row["hold"], True), ns(row["hold_margin"], True),
                         ns(row["setup_slack"], True), ns(row["hold_slack"], True)])
        setup = max(forwarded, key=lambda row: row["setup"])
        hold = min(forwarded, key=lambda row: row["hold"])
        worst_rows.append([session.corner, f"{setup['port']} {ns(setup['setup'], True)}",
                           ns(setup["setup_limit"], True), ns(setup["setup_margin"], True),
                           f"{hold['port']} {ns(hold['hold'], True)}", ns(hold["hold_limit"], True),
                           ns(hold["hold_margin"], True)])
    lines += flat.table(header, rows) if rows else ["none"]
    lines += ["", "Worst of each corner:", ""]
    lines += flat.table(["Corner", "Setup d-f", "Limit", "Margin", "Hold d-f", "Limit", "Margin"], worst_rows) \
        if worst_rows else ["none"]

    # Sessions
    lines += ["", "Sessions", "--------", ""]
    header = ["Mode", "Corner", "Register pins", "Port registers", "Unannotated", "Time (s)", "Status"]
    rows = []
    for session in sessions:
        unannotated = int(session.figures.get("unannotated", 0) or 0) + \
            int(session.figures.get("partially_annotated", 0) or 0)
        rows.append([session.mode, session.corner, len({pin for _, pin in session.arrivals}) + len(session.unclocked),
                     len(session.port_registers), unannotated, f"{session.seconds:.0f}",
                     "failed" if session.errors else "done"])
    lines += flat.table(header, rows)

    lines += ["", "Verdict", "-------", ""]
    if failures:
        lines += ["FAIL", ""] + [f"- {failure}" for failure in failures]
    else:
        lines.append("PASS: every session ran, every figure was measured, and every port register and code pad "
                     "is within its limit.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_figures(path, sessions, results):
    with open(path, "w") as handle:
        handle.write("key\tvalue\n")
        for session in sessions:
            label = f"{session.mode}_{session.corner}"
            for clock, groups in results[session]["delays"].items():
                for group, figures in groups.items():
                    for name in ("min", "max", "mean", "skew"):
                        handle.write(f"insertion_{clock}_{group}_{name}_{label}_ns\t{figures[name]:.4f}\n")
            for interface, clock, _, figures in results[session]["ports"]:
                handle.write(f"port_offset_{interface}_{clock}_{label}_ns\t{figures['worst']['offset']:.4f}\n")
                handle.write(f"port_spread_{interface}_{clock}_{label}_ns\t{figures['spread']:.4f}\n")
            if results[session]["forwarded"]:
                forwarded = results[session]["forwarded"]
                handle.write(f"forwarded_setup_{session.corner}_ns\t{max(row['setup'] for row in forwarded):.4f}\n")
                handle.write(f"forwarded_hold_{session.corner}_ns\t{min(row['hold'] for row in forwarded):.4f}\n")


# Main

def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Clock insertion delay, port register skew and forwarded clocks "
                                                 "on the flat die")
    parser.add_argument("--variant", default=flat.CHIP_VARIANT, help="the chip's flow variant")
    parser.add_argument("--signoff-dir", help="the chip's sign-off folder (default: build/signoff/chip for the "
                                              f"{flat.CHIP_VARIANT} variant, else build/signoff/chip-VARIANT)")
    parser.add_argument("--plane-signoff-dir", default=os.path.join(ROOT, flat.PLANE_SIGNOFF))
    parser.add_argument("--chip-netlist", help="default: 6_final.v of the variant")
    parser.add_argument("--chip-spef", help="one chip SPEF for every corner, in place of sign-off's")
    parser.add_argument("--plane-netlist", default=os.path.join(ROOT, flat.PLANE_RESULTS, "6_final.v"))
    parser.add_argument("--plane-spef", help="one plane SPEF for every corner, in place of sign-off's")
    parser.add_argument("--sram-lib-dir", default=os.path.join(ROOT, "build/flow/kit"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/clocks"))
    parser.add_argument("--modes", nargs="+", choices=flat.MODES, default=flat.MODES)
    parser.add_argument("--corners", nargs="+", choices=flat.CORNERS, default=flat.CORNERS)
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1, help="threads in each session")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail")
    arguments = parser.parse_args(argv)
    if arguments.chip_netlist is None:
        arguments.chip_netlist = os.path.join(ROOT, flat.CHIP_FLOW, arguments.variant, "6_final.v")
    if arguments.signoff_dir is None:
        suffix = "" if arguments.variant == flat.CHIP_VARIANT else f"-{arguments.variant}"
        arguments.signoff_dir = os.path.join(ROOT, f"build/signoff/chip{suffix}")
    for name in ("chip_netlist", "chip_spef", "plane_netlist", "plane_spef", "signoff_dir", "plane_signoff_dir",
                 "sram_lib_dir", "out"):
        if getattr(arguments, name) is not None:
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    return arguments


# Take sign-off's extraction of each level at each corner, unless a SPEF is named for every corner
def choose_parasitics(arguments):
    named = {name: getattr(arguments, name) for name in ("chip_spef", "plane_spef")}
    if None in named.values():
        flat.signoff_parasitics(arguments)
    for name, path in named.items():
        if path is not None:
            setattr(arguments, name, path)


def main(argv):
    arguments = parse_arguments(argv)
    if arguments.self_test:
        return self_test(arguments)
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "clock_report.txt")
    started = time.time()
    try:
        choose_parasitics(arguments)
        flat.check_inputs(arguments)
        flat.snapshot_inputs(arguments)
    except (flat.InputError, OSError) as error:
        say(f"clock report: FAIL {error}")
        with open(report_path, "w") as handle:
            handle.write(f"Clock arrivals on the flat die\n==============================\n\nFAIL: {error}\n")
        return 1

    sessions = [flat.Session("chip", mode, corner, arguments.out)
                for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        list(pool.map(lambda session: run_session(session, arguments), sessions))

    # Judge each session
    failures = []
    results = {}
    for session in sessions:
        failures += [f"session: {session.mode} {session.corner}: {error}" for error in session.errors]
        found = {"delays": {}, "ports": [], "forwarded": []}
        results[session] = found
        if not session.clocks:
            continue
        found["delays"] = insertion_delay(session)
        check_insertion(session, found["delays"], failures)
        if "CLK" in found["delays"] and found["delays"]["CLK"].get("flops"):
            found["ports"] = port_skew(session, found["delays"], failures)
        if session.mode == "func":
            found["forwarded"] = forwarded_budget(session, failures)

    write_report(report_path, arguments, sessions, results, failures)
    write_figures(os.path.join(arguments.out, "clock_figures.tsv"), sessions, results)
    say(f"clock report: report in {os.path.relpath(report_path, ROOT)}")
    with open(report_path) as handle:
        print(handle.read(), flush=True)
    say(f"clock report: {time.time() - started:.0f} s in all")
    if failures:
        say(f"clock report: FAIL, {len(failures)} problems")
        return 1
    say("clock report: PASS")
    return 0


# Self-test on bad inputs

# Copy a SPEF with every resistor of one instance's clock net set to ohms
def slow_clock_net(source, target, instance, ohms):
    escaped = "".join("\\" + character if character in ".[]$/" else character for character in instance)
    with open(source) as handle:
        lines = handle.readlines()
    index = next((line.split()[0] for line in lines if line.rstrip("\n").endswith(" " + escaped)
                  and line.startswith("*")), None)
    if index is None:
        raise flat.InputError(f"{instance} is not in {source}")
    clock_pin = f"{index}:CLK"
    start = None
    scaled = None
    for position, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = position
        elif start is not None and line.split()[:2] == ["*I", clock_pin]:
            scaled = start
            break
    if scaled is None:
        raise flat.InputError(f"no net in {source} reaches {instance}/CLK")
    section = None
    for position in range(scaled, len(lines)):
        words = lines[position].split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*END":
                break
            continue
        if section == "*RES" and len(words) == 4:
            words[3] = f"{ohms:.1f}"
            lines[position] = " ".join(words) + "\n"
    with open(target, "w") as handle:
        handle.writelines(lines)


# Each resistor of the leaf net gets this value: with the code registers' leaf buffer beside them, 50 kohm
# added only 0.45 ns against the 0.5 ns limit in run R4, so the fault is made ten times larger
SLOW_OHMS = 500000.0


def self_test(arguments):
    base = os.path.join(arguments.out, "self-test")
    if os.path.isdir(base):
        shutil.rmtree(base)
    os.makedirs(base)
    script = os.path.abspath(__file__)
    try:
        arguments.corners = ["slow"]
        choose_parasitics(arguments)
    except (flat.InputError, OSError) as error:
        say(f"self-test: FAIL {error}")
        return 1
    chip_spef = flat.spef_of(arguments, "chip_spef", "slow")
    plane_spef = flat.spef_of(arguments, "plane_spef", "slow")
    say(f"self-test: slow corner SPEF {os.path.relpath(chip_spef, ROOT)} and {os.path.relpath(plane_spef, ROOT)}")
    common = ["--chip-netlist", arguments.chip_netlist, "--plane-netlist", arguments.plane_netlist,
              "--plane-spef", plane_spef, "--sram-lib-dir", arguments.sram_lib_dir, "--sta", arguments.sta,
              "--threads", str(arguments.threads)]

    # Make the leaf clock net of the east code registers highly resistive, as a failed via would
    slow_spef = os.path.join(base, "slow_code_clock.spef")
    say(f"self-test: writing a chip SPEF with {SLOW_OHMS:.0f} ohm resistors in the clock net of the east code "
        "registers")
    try:
        slow_clock_net(chip_spef, slow_spef, "u_port_east.code_low[0]$_DFF_PN0_", SLOW_OHMS)
    except (flat.InputError, OSError) as error:
        say(f"self-test: FAIL {error}")
        return 1

    # Run the same session on the unchanged SPEF, so that the failures are known to come from the edit
    one_session = ["--modes", "func", "--corners", "slow", "--jobs", "1"]
    # The report names the worst register on that leaf, which may be any code register that shares it
    slow_failures = ["port skew: func slow codes against PCLK: u_port_east.code_low["]
    cases = [
        ("a missing chip SPEF", ["--chip-spef", os.path.join(base, "missing.spef")], ["missing or empty input"], []),
        ("the unchanged chip SPEF", ["--chip-spef", chip_spef] + one_session, [], slow_failures),
        ("a slow clock net at the east code registers", ["--chip-spef", slow_spef] + one_session, slow_failures, []),
    ]
    passed = True
    for index, (label, extra, expected, absent) in enumerate(cases):
        out = os.path.join(base, f"case{index}")
        say(f"self-test: {label}")
        result = subprocess.run([sys.executable, script, "--out", out] + common + extra,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(base, f"case{index}.log"), "w") as handle:
            handle.write(result.stdout)
        report = ""
        report_path = os.path.join(out, "clock_report.txt")
        if os.path.isfile(report_path):
            with open(report_path) as handle:
                report = handle.read()
        missing = [text for text in expected if text not in report]
        present = [text for text in absent if text in report]
        if not report:
            say(f"self-test: FAIL {label} wrote no report (status {result.returncode})")
            passed = False
        elif expected and result.returncode != 0 and not missing:
            say(f"self-test: PASS {label} failed the run with " + ", ".join(f"'{text}'" for text in expected))
        elif not expected and "clock report: " in result.stdout and "Verdict" in report and not present:
            say(f"self-test: PASS {label} ran without " + ", ".join(f"'{text}'" for text in absent))
        else:
            say(f"self-test: FAIL {label} gave status {result.returncode}; missing "
                + ", ".join(f"'{text}'" for text in missing or ["nothing"]) + "; present "
                + ", ".join(f"'{text}'" for text in present or ["nothing"]))
            passed = False
    say("self-test: PASS" if passed else "self-test: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
