#!/usr/bin/env python3
# Hand-off views of the plane and the chip

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
MODES = ["func", "shift"]

# Liberty corner, sign-off's extraction corner, and the kit's cell, pad and SRAM views
CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib",
             f"{SRAM}_slow_1p08V_125C.lib"),
    "typ": ("typ_1p20V_25C", "sg13g2_stdcell_typ_1p20V_25C.lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib",
            f"{SRAM}_typ_1p20V_25C.lib"),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C.lib", "sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             f"{SRAM}_fast_1p32V_m55C.lib"),
}

# Warnings allowed: the bond pads have a LEF and no timing view, since they carry no timing
ALLOWED = {
    "plane": [],
    "chip": [re.compile(r"\[WARNING ORD-2011\] LEF master bondpad_70x70 has no liberty cell")],
}
PROBLEM = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\]|Error|Warning)")

GDS_CHECK = """
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != [sys.argv[2]]:
    sys.exit(f"top cells {tops}, expected {sys.argv[2]}")
box = layout.top_cell().dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    sys.exit("empty bounding box")
print(f"views: GDS top cell {tops[0]}, {box.width():.2f} x {box.height():.2f} um, {layout.layers()} layers")
"""


def say(message):
    print(message, flush=True)


class ViewError(Exception):
    pass


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def need(path, hint):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"missing {relative(path)} ({hint})")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Inputs

def level_inputs(level, arguments):
    """The signed-off database, its GDS, sign-off's SPEF per corner, and the level's cell views."""
    if level == "plane":
        results, hint = arguments.plane_results, "make plane-final"
        inputs = {"top": "ret_plane", "gds": os.path.join(results, "6_final.gds")}
        libraries = [os.path.join(KIT, "lib", CORNERS[corner][3]) for corner in CORNERS]
        lefs = [os.path.join(KIT, "lef", f"{SRAM}.lef")]
        planes = []
    else:
        results, hint = arguments.chip_results, "make chip-sealed"
        inputs = {"top": "sezana_chip", "gds": os.path.join(results, "6_final_sealed.gds")}
        libraries = [os.path.join(KIT, "lib", CORNERS[corner][2]) for corner in CORNERS]
        planes = [os.path.join(arguments.plane_views, f"ret_plane_{corner}.lib") for corner in CORNERS]
        libraries += planes
        lefs = [os.path.join(KIT, "lef", name) for name in ("sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs.append(os.path.join(arguments.plane_views, "ret_plane.lef"))
    inputs["odb"] = need(os.path.join(results, "6_final.odb"), hint)
    need(inputs["gds"], hint)
    for path in libraries + lefs:
        need(path, "make plane-views" if path.startswith(arguments.plane_views) else "the kit")
    inputs["lefs"] = [os.path.join(KIT, "lef", "sg13g2_tech.lef"), os.path.join(KIT, "lef", "sg13g2_stdcell.lef")]
    inputs["lefs"] += lefs

    # Sign-off's folder must hold one SPEF a corner, extracted from this very database
    folder = arguments.plane_signoff if level == "plane" else arguments.chip_signoff
    run = f"signoff run signoff/{level}.toml"
    if not os.path.isdir(folder):
        raise ViewError(f"no sign-off folder {relative(folder)} ({run})")
    report = need(os.path.join(folder, "report.json"), run)
    with open(report) as handle:
        digests = set(json.load(handle).get("inputs", {}).values())
    if sha256(inputs["odb"]) not in digests:
        raise ViewError(f"{relative(folder)} was run on another database than {relative(inputs['odb'])} ({run})")
    for path in planes:
        if sha256(path) not in digests:
            raise ViewError(f"{relative(folder)} timed the planes with other views than {relative(path)} ({run})")
    inputs["spef"] = {}
    for corner, (extraction, *_) in CORNERS.items():
        path = os.path.join(folder, "parasitics", f"{extraction}.spef")
        inputs["spef"][corner] = need(path, f"sign-off's extraction at {extraction}, {run}")
    for mode in MODES:
        need(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"), "the constraints")
    return inputs


# Tool sessions

def run_tool(name, command, log_folder, environment, allowed, timeout):
    """Run one tool session and fail on its exit status or on any warning or error in its log."""
    log_path = os.path.join(log_folder, f"{name}.log")
    settings = dict(os.environ, PROJECT_ROOT=ROOT, **environment)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=settings, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ViewError(f"{name}: no result after {timeout} s (log {relative(log_path)})")
        except FileNotFoundError:
            raise ViewError(f"{name}: no {command[0]} on PATH")
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    problems = [line for line in lines if PROBLEM.match(line)
                and not any(pattern.search(line) for pattern in allowed)]
    if result.returncode != 0 or problems:
        first = problems[0] if problems else (lines[-1] if lines else "no output")
        raise ViewError(f"{name}: status {result.returncode}, {len(problems)} warnings or errors, first: {first}"
                        f" (log {relative(log_path)})")
    return [line for line in lines if line.startswith("views:")]


def openroad(name, script, environment, arguments, level, log_folder):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script]
    return run_tool(name, command, log_folder, environment, ALLOWED[level], arguments.timeout)


# Views

def write_views(level, inputs, arguments, folder, log_folder):
    top = inputs["top"]
    manifest = []

    def copy(source, name):
        target = os.path.join(folder, name)
        shutil.copyfile(source, target)
        manifest.append((name, relative(source)))
        say(f"views: {level} {name} from {relative(source)}")

    # Copy the GDS, sign-off's SPEF and the constraints
    copy(inputs["gds"], f"{top}.gds")
    for corner, (extraction, *_) in CORNERS.items():
        copy(inputs["spef"][corner], f"{top}_{extraction}.spef")
    for mode in MODES:
        copy(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"), f"{top}_{mode}.sdc")

    # Write the netlist from the final database
    netlist = os.path.join(folder, f"{top}.v")
    say(f"views: {level} {top}.v from {relative(inputs['odb'])}")
    openroad(f"{level}_netlist", os.path.join(ROOT, "scripts", "views_netlist.tcl"),
             {"VIEW_ODB": inputs["odb"], "VIEW_NETLIST": netlist}, arguments, level, log_folder)
    manifest.append((f"{top}.v", f"write_verilog from {relative(inputs['odb'])}"))

    # Take the plane's abstract and timing models from its flow
    if level == "plane":
        copy(os.path.join(arguments.plane_views, "ret_plane.lef"), "ret_plane.lef")
        for corner in CORNERS:
            copy(os.path.join(arguments.plane_views, f"ret_plane_{corner}.lib"), f"ret_plane_{corner}.lib")
        return manifest

    # Write the chip's timing model one corner a session, and its abstract with the slow corner
    for corner, (extraction, cells, pads, _) in CORNERS.items():
        name = f"{top}_{corner}.lib"
        say(f"views: {level} {name} from {relative(inputs['odb'])} and {relative(inputs['spef'][corner])}")
        environment = {
            "TECH_LEF": inputs["lefs"][0], "SC_LEF": inputs["lefs"][1],
            "ADDITIONAL_LEFS": " ".join(inputs["lefs"][2:]), "PLATFORM_DIR": KIT, "DESIGN_NAME": top,
            "VIEW_ODB": inputs["odb"],
            "VIEW_LIBS": " ".join([os.path.join(KIT, "lib", cells), os.path.join(KIT, "lib", pads),
                                   os.path.join(arguments.plane_views, f"ret_plane_{corner}.lib")]),
            "VIEW_SDC": os.path.join(ROOT, "scripts", "views_chip_model.sdc"), "VIEW_PROPAGATED": "1",
            "VIEW_SPEF": inputs["spef"][corner], "VIEW_CLOCK_PORT": "CLK VCLK PCLK SPI_SCK",
            "VIEW_LIBRARY": f"{top}_{corner}", "VIEW_LIB": os.path.join(folder, name),
        }
        if corner == "slow":
            environment["VIEW_LEF"] = os.path.join(folder, f"{top}.lef")
        openroad(f"{level}_{corner}_lib", os.path.join(ROOT, "flow", "common", "write_views.tcl"), environment,
                 arguments, level, log_folder)
        manifest.append((name, f"write_timing_model from {relative(inputs['odb'])}, "
                               f"{relative(inputs['spef'][corner])} and scripts/views_chip_model.sdc"))
        if corner == "slow":
            manifest.append((f"{top}.lef", f"write_abstract_lef from {relative(inputs['odb'])}"))
    return manifest


def read_back(level, inputs, arguments, folder, log_folder, corners=CORNERS, modes=MODES, spef=None, sdc=None):
    top = inputs["top"]
    script = os.path.join(ROOT, "scripts", "views_check.tcl")
    lines = []

    # Read the abstract and the timing models against each other
    if spef is None and sdc is None:
        lefs = inputs["lefs"] + [os.path.join(folder, f"{top}.lef")]
        libraries = [os.path.join(folder, f"{top}_{corner}.lib") for corner in corners]
        lines += openroad(f"{level}_read_abstract", script, {
            "VIEWS_TASK": "abstract", "VIEWS_TOP": top, "VIEWS_LEFS": " ".join(lefs),
            "VIEWS_LIBS": " ".join(libraries)}, arguments, level, log_folder)

        # Open the GDS
        command = [arguments.python, "-c", GDS_CHECK, os.path.join(folder, f"{top}.gds"), top]
        lines += run_tool(f"{level}_read_gds", command, log_folder, {}, [], arguments.timeout)

    # Link the netlist, then read each corner's SPEF and each mode's constraints
    for corner, (extraction, cells, pads, sram) in corners.items():
        if level == "plane":
            libraries = [os.path.join(KIT, "lib", cells), os.path.join(KIT, "lib", sram)]
        else:
            libraries = [os.path.join(KIT, "lib", cells), os.path.join(KIT, "lib", pads),
                         os.path.join(arguments.plane_views, f"ret_plane_{corner}.lib")]
        for mode in modes:
            lines += openroad(f"{level}_read_{corner}_{mode}", script, {
                "VIEWS_TASK": "timing", "VIEWS_TOP": top, "VIEWS_LEFS": " ".join(inputs["lefs"]),
                "VIEWS_LIBS": " ".join(libraries), "VIEWS_NETLIST": os.path.join(folder, f"{top}.v"),
                "VIEWS_SPEF": spef or os.path.join(folder, f"{top}_{extraction}.spef"),
                "VIEWS_SDC": sdc or os.path.join(folder, f"{top}_{mode}.sdc"),
                "VIEWS_SESSION": f"{corner} {mode}"}, arguments, level, log_folder)
    return lines


def write_manifest(folder, manifest, commit):
    path = os.path.join(folder, "manifest.tsv")
    with open(path, "w") as handle:
        handle.write("file\tbytes\tsource\tcommit\n")
        for name, source in manifest:
            handle.write(f"{name}\t{os.path.getsize(os.path.join(folder, name))}\t{source}\t{commit}\n")
    return path


def build_level(level, inputs, arguments):
    folder = os.path.join(arguments.out, level)
    log_folder = os.path.join(folder, "logs")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(log_folder)
    manifest = write_views(level, inputs, arguments, folder, log_folder)
    say(f"views: {level}: reading every view back")
    for line in read_back(level, inputs, arguments, folder, log_folder):
        say(line)
    path = write_manifest(folder, manifest, arguments.commit)
    say(f"views: {level}: {len(manifest)} views, manifest {relative(path)}")


# Self-test on bad inputs, on the plane's views as the last run wrote them

def self_test(arguments):
    folder = os.path.join(arguments.out, "plane")
    log_folder = os.path.join(arguments.out, "self-test")
    os.makedirs(log_folder, exist_ok=True)
    inputs = level_inputs("plane", arguments)
    need(os.path.join(folder, "ret_plane.v"), "make views")

    # Keep only the first net of the SPEF, and name a port that the plane lacks in the constraints
    short_spef = os.path.join(log_folder, "one_net.spef")
    with open(inputs["spef"]["slow"]) as source, open(short_spef, "w") as target:
        for line in source:
            target.write(line)
            if line.startswith("*END"):
                break
    stray_sdc = os.path.join(log_folder, "stray_port.sdc")
    with open(os.path.join(folder, "ret_plane_func.sdc")) as source, open(stray_sdc, "w") as target:
        target.write(source.read() + "set_input_delay 1.0 -clock CLK [get_ports no_such_port]\n")
    missing = argparse.Namespace(**vars(arguments))
    missing.plane_signoff = os.path.join(log_folder, "no_signoff")

    slow = {"slow": CORNERS["slow"]}
    cases = [
        ("a SPEF with one net", "unannotated",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"], spef=short_spef)),
        ("a constraint that matches nothing", "STA-",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"], sdc=stray_sdc)),
        ("a missing sign-off folder", "no sign-off folder", lambda logs: level_inputs("plane", missing)),
    ]
    passed = True
    for index, (label, expected, case) in enumerate(cases):
        logs = os.path.join(log_folder, f"case{index}")
        os.makedirs(logs, exist_ok=True)
        try:
            case(logs)
            say(f"self-test: FAIL {label} passed the read-back")
            passed = False
        except ViewError as error:
            found = expected in str(error)
            passed &= found
            say(f"self-test: {'PASS' if found else 'FAIL'} {label}: {error}")
    say("self-test: PASS" if passed else "self-test: FAIL")
    return 0 if passed else 1


# Main

def main(argv):
    parser = argparse.ArgumentParser(description="Hand-off views of the plane and the chip")
    parser.add_argument("--levels", nargs="+", choices=["plane", "chip"], default=["plane", "chip"])
    parser.add_argument("--plane-results", default="build/flow/plane/results/ihp-sg13g2/plane/base")
    parser.add_argument("--plane-views", default="build/flow/plane/views")
    parser.add_argument("--plane-signoff", default="build/signoff/plane")
    parser.add_argument("--chip-results", default="build/flow/chip/results/ihp-sg13g2/chip/eco")
    parser.add_argument("--chip-signoff", default="build/signoff/chip")
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--commit", default=None, help="default: git rev-parse --short HEAD")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable),
                        help="a Python that imports klayout.db")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail the read-back")
    arguments = parser.parse_args(argv)
    for name in ("plane_results", "plane_views", "plane_signoff", "chip_results", "chip_signoff", "out"):
        setattr(arguments, name, os.path.join(ROOT, getattr(arguments, name)))
    if arguments.commit is None:
        arguments.commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, text=True,
                                          stdout=subprocess.PIPE).stdout.strip() or "unknown"

    try:
        if arguments.self_test:
            return self_test(arguments)
        inputs = {}
        for level in arguments.levels:
            say(f"views: {level}: checking the inputs")
            inputs[level] = level_inputs(level, arguments)
        for level in arguments.levels:
            build_level(level, inputs[level], arguments)
    except ViewError as error:
        say(f"views: FAIL {error}")
        return 1
    say(f"views: PASS {' and '.join(arguments.levels)} in {relative(arguments.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
