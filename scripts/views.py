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
CHIP_FLOW = "build/flow/chip/results/ihp-sg13g2/chip"
CHIP_VARIANT = "eco"

# The plane's constraints take their port budgets from the sign-off command's own helper, which chip integration
# does not have. Its calls are written out for each corner, and the read-back runs with its folder hidden.
SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
HELPER_SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
HELPER_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_USE = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::)")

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
        results = arguments.chip_results
        hint = "make chip-sealed"
        if arguments.variant != CHIP_VARIANT:
            hint = f"the chip's flow in variant {arguments.variant}"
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
    variant = "" if level == "plane" or arguments.variant == CHIP_VARIANT else f"_{arguments.variant}"
    run = f"signoff run signoff/{level}{variant}.toml"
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
    inputs["folder"] = folder
    for mode in MODES:
        helper_calls(need(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc"), "the constraints"))
    return inputs


# Constraints

def helper_calls(path):
    """The variables that the constraints set from the sign-off helper, and their clocks."""
    calls = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            source = HELPER_SOURCE.match(line)
            call = HELPER_CALL.match(line)
            if source and source.group(1) != SIGNOFF_HELPER:
                raise ViewError(f"{relative(path)} line {number} sources {source.group(1)}, which no view carries")
            if call:
                calls[call.group(1)] = call.group(2)
            elif HELPER_USE.search(line):
                raise ViewError(f"{relative(path)} line {number} uses the sign-off helper in a way that can't be "
                                f"written out: {line.strip()}")
    return calls


def sdc_name(level, top, mode, corner):
    if helper_calls(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc")):
        return f"{top}_{mode}_{corner}.sdc"
    return f"{top}_{mode}.sdc"


def read_resolved(lines):
    """{variable: {option: value}} from the 'resolved' lines of a session."""
    resolved = {}
    for line in lines:
        found = re.match(r"^views: .*: resolved (\w+) (-\w+) (\S+)$", line)
        if found:
            resolved.setdefault(found.group(1), {})[found.group(2)] = found.group(3)
    return resolved


def signoff_reference_pins(folder, mode, extraction):
    """The reference pins in the constraints as sign-off read them at one mode and corner."""
    path = need(os.path.join(folder, "timing", mode, extraction, "effective.sdc"),
                "sign-off's constraints as read, from signoff run")
    with open(path) as handle:
        return set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", handle.read()))


def standalone_sdc(source, target, resolved, corner, extraction):
    """Write the constraints with each helper call replaced by the words that it gave at one corner."""
    calls = helper_calls(source)
    lines = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            if number == 1:
                lines.append(line.rstrip("\n") + f", {corner} corner\n")
                lines.append(f"# Generated by scripts/views.py from {relative(source)}. Generate it again rather than "
                             "edit it.\n")
                continue
            if HELPER_SOURCE.match(line):
                continue
            call = HELPER_CALL.match(line)
            if call:
                variable, clock = call.groups()
                options = resolved.get(variable)
                if options is None or options.get("-clock") != clock or set(options) - {"-clock", "-reference_pin"}:
                    raise ViewError(f"the {corner} session gave {variable} {options}, not a reference for {clock}")
                words = f"-clock {clock}"
                if "-reference_pin" in options:
                    pin = options["-reference_pin"]
                    if re.search(r"[{}\\\s]", pin):
                        raise ViewError(f"reference pin {pin} can't be written in braces")
                    words += f" -reference_pin [get_pins {{{pin}}}]"
                    lines.append(f"# The {clock} pin of the register nearest the mean {clock} arrival at the {corner} "
                                 f"corner ({extraction}).\n# The register can differ between corners, so each corner has its "
                                 "own file.\n")
                lines.append(f"set {variable} [list {words}]\n")
                continue
            lines.append(line)
    if len(calls) != sum(1 for line in lines if re.match(r"^set \w+ \[list -clock ", line)):
        raise ViewError(f"{relative(target)}: not every helper call of {relative(source)} was written out")
    with open(target, "w") as handle:
        handle.writelines(lines)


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


def openroad(name, script, environment, arguments, level, log_folder, hidden=False):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script]
    if hidden:
        # Mount an empty folder over the sign-off helper's, in a namespace of this session alone
        command = ["unshare", "--user", "--map-root-user", "--mount", "--propagation", "private", "sh", "-c",
                   'mount -t tmpfs views "$0" && exec "$@"', os.path.dirname(SIGNOFF_HELPER)] + command
        environment = dict(environment, VIEWS_HIDDEN=SIGNOFF_HELPER)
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

    # Copy the GDS and sign-off's SPEF
    copy(inputs["gds"], f"{top}.gds")
    for corner, (extraction, *_) in CORNERS.items():
        copy(inputs["spef"][corner], f"{top}_{extraction}.spef")

    # Write the netlist from the final database
    netlist = os.path.join(folder, f"{top}.v")
    say(f"views: {level} {top}.v from {relative(inputs['odb'])}")
    openroad(f"{level}_netlist", os.path.join(ROOT, "scripts", "views_netlist.tcl"),
             {"VIEW_ODB": inputs["odb"], "VIEW_NETLIST": netlist}, arguments, level, log_folder)
    manifest.append((f"{top}.v", f"write_verilog from {relative(inputs['odb'])}"))

    # Copy the constraints that stand alone, and write out the helper's words at each corner in the others
    for mode in MODES:
        source = os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc")
        calls = helper_calls(source)
        if not calls:
            copy(source, f"{top}_{mode}.sdc")
            continue
        for corner, (extraction, *_) in CORNERS.items():
            say(f"views: {level} {top}_{mode}_{corner}.sdc from {relative(source)} at {extraction}")
            lines = openroad(f"{level}_resolve_{corner}_{mode}", os.path.join(ROOT, "scripts", "views_check.tcl"),
                             timing_session(level, inputs, arguments, folder, corner, mode, source, calls=calls,
                                            ports=os.path.join(log_folder, f"ports_{mode}_{corner}_project.tsv")),
                             arguments, level, log_folder)
            resolved = read_resolved(lines)
            pins = {options["-reference_pin"] for options in resolved.values() if "-reference_pin" in options}
            signed_off = signoff_reference_pins(inputs["folder"], mode, extraction)
            if pins != signed_off:
                raise ViewError(f"{level} {mode} {corner}: the helper gave reference pins {sorted(pins)}, sign-off "
                                f"timed with {sorted(signed_off)}")
            say(f"views: {level} {mode} {corner}: reference pin {', '.join(sorted(pins))}, as sign-off's")
            name = f"{top}_{mode}_{corner}.sdc"
            standalone_sdc(source, os.path.join(folder, name), resolved, corner, extraction)
            manifest.append((name, f"{relative(source)} with the reference pin of sign-off's helper at {extraction}"))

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


def timing_session(level, inputs, arguments, folder, corner, mode, sdc, spef=None, calls=None, ports=None):
    """The settings of one views_check.tcl session on the views' netlist at a corner and mode."""
    extraction, cells, pads, sram = CORNERS[corner]
    if level == "plane":
        libraries = [os.path.join(KIT, "lib", cells), os.path.join(KIT, "lib", sram)]
    else:
        libraries = [os.path.join(KIT, "lib", cells), os.path.join(KIT, "lib", pads),
                     os.path.join(arguments.plane_views, f"ret_plane_{corner}.lib")]
    environment = {
        "VIEWS_TASK": "timing", "VIEWS_TOP": inputs["top"], "VIEWS_LEFS": " ".join(inputs["lefs"]),
        "VIEWS_LIBS": " ".join(libraries), "VIEWS_NETLIST": os.path.join(folder, f"{inputs['top']}.v"),
        "VIEWS_SPEF": spef or os.path.join(folder, f"{inputs['top']}_{extraction}.spef"), "VIEWS_SDC": sdc,
        "VIEWS_SESSION": f"{corner} {mode}"}
    if calls:
        environment["VIEWS_RESOLVE"] = " ".join(calls)
    if ports:
        environment["VIEWS_PORT_SLACK"] = ports
    return environment


def compare_ports(project, views, label):
    """Fail unless two port slack tables agree to the picosecond."""
    tables = []
    for path in (project, views):
        need(path, "the session's port slack table")
        with open(path) as handle:
            tables.append(dict(line.rstrip("\n").split("\t", 1) for line in handle if line.strip()))
    if set(tables[0]) != set(tables[1]):
        raise ViewError(f"{label}: the port slack tables name different ports")
    differing = []
    for port, figures in sorted(tables[0].items()):
        for expected, found in zip(figures.split("\t"), tables[1][port].split("\t")):
            if expected != found and ("none" in (expected, found) or abs(float(expected) - float(found)) > 0.0015):
                differing.append(f"{port} {found} against {expected}")
    if differing:
        raise ViewError(f"{label}: {len(differing)} port slacks differ from the project's constraints, first "
                        f"{differing[0]} ns")
    return len(tables[0])


def read_back(level, inputs, arguments, folder, log_folder, corners=CORNERS, modes=MODES, spef=None, sdc=None,
              reference_logs=None):
    top = inputs["top"]
    script = os.path.join(ROOT, "scripts", "views_check.tcl")
    reference_logs = reference_logs or log_folder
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

    # Link the netlist, then read each corner's SPEF and each mode's constraints with the sign-off helper hidden
    for corner in corners:
        for mode in modes:
            ports = os.path.join(log_folder, f"ports_{mode}_{corner}_views.tsv")
            lines += openroad(f"{level}_read_{corner}_{mode}", script, timing_session(
                level, inputs, arguments, folder, corner, mode, sdc or os.path.join(folder, sdc_name(
                    level, top, mode, corner)), spef=spef, ports=ports), arguments, level, log_folder, hidden=True)

            # Compare the ports with the project's constraints, where the views' constraints were written out
            if helper_calls(os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc")):
                project = os.path.join(reference_logs, f"ports_{mode}_{corner}_project.tsv")
                count = compare_ports(project, ports, f"{level} {corner} {mode}")
                lines.append(f"views: {corner} {mode}: {count} ports time as with the project's constraints")
    return lines


def write_manifest(folder, manifest, commit):
    path = os.path.join(folder, "manifest.tsv")
    with open(path, "w") as handle:
        handle.write("file\tbytes\tsource\tcommit\n")
        for name, source in manifest:
            handle.write(f"{name}\t{os.path.getsize(os.path.join(folder, name))}\t{source}\t{commit}\n")
    return path


def level_folder(level, arguments):
    if level == "chip" and arguments.variant != CHIP_VARIANT:
        return os.path.join(arguments.out, f"chip-{arguments.variant}")
    return os.path.join(arguments.out, level)


def build_level(level, inputs, arguments):
    folder = level_folder(level, arguments)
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
    with open(need(os.path.join(folder, "ret_plane_func_slow.sdc"), "make views")) as handle:
        views_sdc = handle.read()

    def write(name, content):
        path = os.path.join(log_folder, name)
        with open(path, "w") as handle:
            handle.write(content)
        return path

    stray_sdc = write("stray_port.sdc", views_sdc + "set_input_delay 1.0 -clock CLK [get_ports no_such_port]\n")
    missing = argparse.Namespace(**vars(arguments))
    missing.plane_signoff = os.path.join(log_folder, "no_signoff")

    # Take the project's own constraints, which source the helper, and open the helper without source
    with open(os.path.join(ROOT, "constraints", "plane_func.sdc")) as handle:
        project_sdc = write("project.sdc", handle.read())
    opening_sdc = write("open_helper.sdc", f"set helper [open {SIGNOFF_HELPER}]\neval [read $helper]\n"
                                           f"close $helper\n{views_sdc}")

    # Call the helper in a way that no view can carry
    unresolved_sdc = write("unresolved.sdc", "set_input_delay [mean_clock_arrival CLK] -clock CLK [all_inputs]\n")

    slow = {"slow": CORNERS["slow"]}
    cases = [
        ("a SPEF with one net", "unannotated",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"], spef=short_spef)),
        ("a constraint that matches nothing", "STA-",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"], sdc=stray_sdc)),
        ("a missing sign-off folder", "no sign-off folder", lambda logs: level_inputs("plane", missing)),
        ("constraints that source the sign-off helper", f"constraints source {SIGNOFF_HELPER}, outside the views",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"], sdc=project_sdc)),
        ("constraints that open the sign-off helper", "no such file or directory",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"], sdc=opening_sdc)),
        ("the fast corner's constraints at the slow corner", "port slacks differ from the project's constraints",
         lambda logs: read_back("plane", inputs, arguments, folder, logs, slow, ["func"],
                                sdc=need(os.path.join(folder, "ret_plane_func_fast.sdc"), "make views"),
                                reference_logs=os.path.join(folder, "logs"))),
        ("a read-back with the sign-off helper in reach", "is within reach of the read-back",
         lambda logs: openroad("plane_read_slow_func", os.path.join(ROOT, "scripts", "views_check.tcl"), dict(
             timing_session("plane", inputs, arguments, folder, "slow", "func",
                            os.path.join(folder, "ret_plane_func_slow.sdc")), VIEWS_HIDDEN=SIGNOFF_HELPER),
             arguments, "plane", logs)),
        ("a helper call that can't be written out", "can't be written out",
         lambda logs: helper_calls(unresolved_sdc)),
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
    parser.add_argument("--variant", default=CHIP_VARIANT,
                        help=f"the chip's flow variant; other than {CHIP_VARIANT}, its views go to OUT/chip-VARIANT")
    parser.add_argument("--levels", nargs="+", choices=["plane", "chip"],
                        help=f"default: both for the {CHIP_VARIANT} variant, else the chip, since the plane's views "
                             "serve every chip")
    parser.add_argument("--plane-results", default="build/flow/plane/results/ihp-sg13g2/plane/base")
    parser.add_argument("--plane-views", default="build/flow/plane/views")
    parser.add_argument("--plane-signoff", default="build/signoff/plane")
    parser.add_argument("--chip-results", help="default: the variant's results")
    parser.add_argument("--signoff-dir", "--chip-signoff", dest="chip_signoff",
                        help=f"the chip's sign-off folder (default: build/signoff/chip for the {CHIP_VARIANT} "
                             "variant, else build/signoff/chip-VARIANT)")
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--commit", default=None, help="default: git rev-parse --short HEAD")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool session")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", sys.executable),
                        help="a Python that imports klayout.db")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail the read-back")
    arguments = parser.parse_args(argv)
    if arguments.levels is None:
        arguments.levels = ["plane", "chip"] if arguments.variant == CHIP_VARIANT else ["chip"]
    if arguments.chip_results is None:
        arguments.chip_results = os.path.join(CHIP_FLOW, arguments.variant)
    if arguments.chip_signoff is None:
        suffix = "" if arguments.variant == CHIP_VARIANT else f"-{arguments.variant}"
        arguments.chip_signoff = f"build/signoff/chip{suffix}"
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
    folders = [relative(level_folder(level, arguments)) for level in arguments.levels]
    say(f"views: PASS {' and '.join(arguments.levels)} in {' and '.join(folders)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
