#!/usr/bin/env python3
# Flat timing of the whole die

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHIP_FLOW = "build/flow/chip/results/ihp-sg13g2/chip"
CHIP_VARIANT = "eco"
CHIP_RESULTS = os.path.join(CHIP_FLOW, CHIP_VARIANT)
PLANE_RESULTS = "build/flow/plane/results/ihp-sg13g2/plane/base"
PLANE_SIGNOFF = "build/signoff/plane"
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
EXTRACTION_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
PLANES = ["u_plane_c", "u_plane_m", "u_plane_y", "u_plane_k"]
ROLES = ["setup", "hold", "recovery", "removal"]
SPEF_WARNING = re.compile(r"^Warning \d+: .*\.spef line \d+")


def say(message):
    print(message, flush=True)


class InputError(Exception):
    pass


class Session:
    def __init__(self, level, mode, corner, out):
        self.level = level
        self.mode = mode
        self.corner = corner
        folder = f"{mode}_{corner}" if level == "chip" else os.path.join("plane", f"{mode}_{corner}")
        self.directory = os.path.join(out, folder)
        self.figures = {}
        self.errors = []
        self.seconds = 0.0

    @property
    def name(self):
        return f"{self.level} {self.mode} {self.corner}"

    def slack(self, role):
        value = self.figures.get(f"{role}_ns", "none")
        return None if value == "none" else float(value)


# Inputs

def spef_of(arguments, name, corner):
    """The SPEF of a level at a corner: one file for every corner, or one file a corner."""
    spef = getattr(arguments, name)
    return spef[corner] if isinstance(spef, dict) else spef


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


# Take sign-off's extraction of each level at each corner, from a sign-off run on the database beside the netlist
def signoff_parasitics(arguments):
    levels = [("chip", arguments.chip_netlist, arguments.signoff_dir),
              ("plane", arguments.plane_netlist, arguments.plane_signoff_dir)]
    for level, netlist, folder in levels:
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            raise InputError(f"missing sign-off report {report}")
        database = os.path.join(os.path.dirname(netlist), "6_final.odb")
        if not os.path.isfile(database):
            raise InputError(f"missing database {database} beside the {level} netlist")
        with open(report) as handle:
            digests = set(json.load(handle).get("inputs", {}).values())
        if sha256(database) not in digests:
            raise InputError(f"{folder} was signed off on another database than {database}")
        say(f"flat timing: {level} parasitics from {os.path.relpath(folder, ROOT)}, signed off on "
            f"{os.path.relpath(database, ROOT)}")
        setattr(arguments, f"{level}_spef", {
            corner: os.path.join(folder, "parasitics", f"{EXTRACTION_CORNERS[corner]}.spef")
            for corner in arguments.corners})


def check_inputs(arguments):
    say("flat timing: checking the inputs")
    expected = [
        (arguments.chip_netlist, "module sezana_chip"),
        (arguments.plane_netlist, "module ret_plane"),
    ]
    for corner in arguments.corners:
        expected.append((spef_of(arguments, "chip_spef", corner), '*DESIGN "sezana_chip"'))
        expected.append((spef_of(arguments, "plane_spef", corner), '*DESIGN "ret_plane"'))
    for path, marker in dict(expected).items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise InputError(f"missing or empty input {path}")
        with open(path, errors="replace") as handle:
            head = handle.read(4096)
        if marker not in head:
            raise InputError(f"{path} does not begin with {marker}")
    for corner in arguments.corners:
        library = os.path.join(arguments.sram_lib_dir, f"{SRAM}_{SRAM_CORNERS[corner]}.lib")
        if not os.path.isfile(library):
            raise InputError(f"missing corrected SRAM view {library} (make it with the flow's SRAM_LIBS)")
    for mode in arguments.modes:
        for level in ("chip", "plane"):
            constraints = os.path.join(ROOT, "constraints", f"{level}_{mode}.sdc")
            if not os.path.isfile(constraints):
                raise InputError(f"missing constraints {constraints}")
    if shutil.which(arguments.sta) is None:
        raise InputError(f"no {arguments.sta} on PATH")


# Copy the inputs, since the flow may replace them while the sessions run
def snapshot_inputs(arguments):
    folder = os.path.join(arguments.out, "inputs")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    arguments.sources = {}

    def copy(name, source, suffix):
        target = os.path.join(folder, name + suffix + os.path.splitext(source)[1])
        shutil.copy2(source, target)
        written = time.ctime(os.path.getmtime(source))
        say(f"flat timing: {name.replace('_', ' ')}{suffix.replace('_', ' ')} {os.path.relpath(source, ROOT)}, "
            f"written {written}")
        return target, (source, os.path.getmtime(source))

    for name in ("chip_netlist", "chip_spef", "plane_netlist", "plane_spef"):
        source = getattr(arguments, name)
        if isinstance(source, dict):
            copies = {corner: copy(name, path, f"_{corner}") for corner, path in source.items()}
            arguments.sources[name] = {corner: found for corner, (_, found) in copies.items()}
            setattr(arguments, name, {corner: target for corner, (target, _) in copies.items()})
        else:
            target, arguments.sources[name] = copy(name, source, "")
            setattr(arguments, name, target)


# Sessions

def start_session(session, arguments, script, label, level):
    """Run one sta session of a script on the linked die, and return its exit status and log."""
    if os.path.isdir(session.directory):
        shutil.rmtree(session.directory)
    os.makedirs(session.directory)
    environment = dict(os.environ)
    environment.update({
        "PROJECT_ROOT": ROOT,
        "SRAM_LIB_DIR": arguments.sram_lib_dir,
        "FLAT_LEVEL": level,
        "FLAT_MODE": session.mode,
        "FLAT_CORNER": session.corner,
        "FLAT_OUT": session.directory,
        "CHIP_NETLIST": arguments.chip_netlist,
        "CHIP_SPEF": spef_of(arguments, "chip_spef", session.corner),
        "PLANE_NETLIST": arguments.plane_netlist,
        "PLANE_SPEF": spef_of(arguments, "plane_spef", session.corner),
    })
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(ROOT, "scripts", script)]
    say(f"{label}: starting {getattr(session, 'name', session.mode + ' ' + session.corner)}")
    started = time.time()
    log_path = os.path.join(session.directory, "session.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    session.seconds = time.time() - started
    return status, log_path


def run_session(session, arguments):
    status, log_path = start_session(session, arguments, "flat_timing.tcl", "flat timing", session.level)
    read_session(session, status, log_path)
    verdict = "failed: " + "; ".join(session.errors) if session.errors else "done"
    say(f"flat timing: {session.name} {verdict} in {session.seconds:.0f} s")
    return session


def read_session(session, status, log_path):
    if status != 0:
        session.errors.append(f"sta ended with status {status}")
    figures_path = os.path.join(session.directory, "figures.tsv")
    if os.path.isfile(figures_path):
        with open(figures_path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition("\t")
                session.figures[key] = value
    if session.figures.get("complete") != "1":
        session.errors.append("the session did not complete")
    with open(log_path, errors="replace") as handle:
        log = handle.read().splitlines()
    errors = [line for line in log if line.startswith("Error")]
    if errors:
        session.errors.append(errors[0])
    spef_warnings = [line for line in log if SPEF_WARNING.match(line)]
    if spef_warnings:
        session.errors.append(f"{len(spef_warnings)} SPEF lines do not fit the netlist, first: {spef_warnings[0]}")
    unannotated = int(session.figures.get("unannotated", 0)) + int(session.figures.get("partially_annotated", 0))
    if unannotated:
        session.errors.append(f"{unannotated} nets lack parasitics: {session.figures.get('unannotated_names', '')}")


# Summary

def format_slack(value):
    return "none" if value is None else f"{value:+.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def input_lines(arguments):
    """The inputs that a run read, one line each, with the corner of each per-corner SPEF."""
    lines = []
    for name, label in (("chip_netlist", "chip netlist"), ("chip_spef", "chip SPEF"),
                        ("plane_netlist", "plane netlist"), ("plane_spef", "plane SPEF")):
        sources = arguments.sources[name]
        if not isinstance(sources, dict):
            sources = {"": sources}
        for corner, (source, modified) in sources.items():
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(modified))
            at = f" at {corner}" if corner else ""
            lines.append(f"- {label}{at}: {os.path.relpath(source, ROOT)} (written {stamp})")
    return lines


def write_summary(path, arguments, chip_sessions, plane_sessions, failures):
    lines = ["Flat timing of sezana_chip", "==========================", ""]
    lines += [
        "The chip's netlist is linked with the plane's gate netlist in each of the four plane instances. Each",
        "session loads one corner and annotates the die with sign-off's extraction of the chip at that corner, and",
        "with sign-off's extraction of the plane at that corner under each instance path. Clocks are propagated,",
        "and the derates and uncertainties are those of the mode's constraints. Slacks are in ns. The electrical",
        "misses in parentheses are at the output pads' board side, where the 10 pF load is above the pad's own",
        "Liberty limit. Diodes added counts the antenna diodes that a SPEF connects and the netlist leaves out,",
        "which each session adds as loads before reading it.",
        "",
        "Inputs:",
        "",
    ]
    lines += input_lines(arguments)
    lines += ["", "Results", "-------", ""]

    header = ["Mode", "Corner", "Setup", "Hold", "Recovery", "Removal", "Failing (max, min)", "Slew", "Cap",
              "Fanout", "Unannotated", "Diodes added", "Time (s)"]
    rows = []
    for session in chip_sessions:
        figures = session.figures

        def count(kind):
            total = figures.get(kind, "?")
            pads = figures.get(f"{kind}_pad", "0")
            return f"{total} ({pads})" if pads not in ("0", "?") else total

        unannotated = "?"
        if "unannotated" in figures:
            unannotated = int(figures["unannotated"]) + int(figures.get("partially_annotated", 0))
        rows.append([session.mode, session.corner] + [format_slack(session.slack(role)) for role in ROLES] +
                    [f"{figures.get('failing_max', '?')}, {figures.get('failing_min', '?')}",
                     count("max_slew"), count("max_capacitance"), figures.get("max_fanout", "?"),
                     unannotated, figures.get("restored_cells", "?"), f"{session.seconds:.0f}"])
    lines += table(header, rows)

    lines += ["", "Worst paths", "-----------", ""]
    for session in chip_sessions:
        for role in ROLES:
            if session.slack(role) is not None:
                lines.append(f"- {session.mode} {session.corner} {role} {format_slack(session.slack(role))}: "
                             f"{session.figures.get(role + '_path', '')}")
    lines += ["", "Full reports of each group's worst path are in MODE_CORNER/paths_max.rpt and paths_min.rpt."]

    if plane_sessions:
        lines += ["", "Planes flat and alone", "---------------------", ""]
        lines += [
            "Worst slack at the plane's own endpoints (registers and SRAM pins), flat in the chip (worst of the four",
            "instances) and alone with the plane's own constraints, from the same netlist and SPEF.",
            "",
        ]
        alone = {(session.mode, session.corner): session for session in plane_sessions}
        header = ["Mode", "Corner", "Setup flat", "Setup alone", "Hold flat", "Hold alone"]
        rows = []
        for session in chip_sessions:
            own = alone.get((session.mode, session.corner))
            row = [session.mode, session.corner]
            for side in ("setup", "hold"):
                flat = [session.figures.get(f"inner_{plane}_{side}_ns", "") for plane in PLANES]
                flat = [float(value) for value in flat if value]
                row.append(format_slack(min(flat)) if flat else "none")
                value = own.figures.get(f"inner_{side}_ns", "") if own else ""
                row.append(format_slack(float(value)) if value else "none")
            rows.append(row)
        lines += table(header, rows)

    lines += ["", "Verdict", "-------", ""]
    if failures:
        lines.append("FAIL")
        lines.append("")
        lines += [f"- {failure}" for failure in failures]
    else:
        lines.append("PASS: every session ran, every net is annotated and no slack is negative.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Main

def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Flat timing of the chip with the plane's netlist in place")
    parser.add_argument("--variant", default=CHIP_VARIANT, help="the chip's flow variant")
    parser.add_argument("--signoff-dir", help="the chip's sign-off folder (default: build/signoff/chip for the "
                                              f"{CHIP_VARIANT} variant, else build/signoff/chip-VARIANT)")
    parser.add_argument("--chip-netlist", help="default: 6_final.v of the variant")
    parser.add_argument("--plane-netlist", default=os.path.join(ROOT, PLANE_RESULTS, "6_final.v"))
    parser.add_argument("--plane-signoff-dir", default=os.path.join(ROOT, PLANE_SIGNOFF))
    parser.add_argument("--sram-lib-dir", default=os.path.join(ROOT, "build/flow/kit"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/sta3"))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads in each session")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--no-plane-alone", action="store_true", help="skip the plane's own sessions")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail")
    arguments = parser.parse_args(argv)
    if arguments.chip_netlist is None:
        arguments.chip_netlist = os.path.join(ROOT, CHIP_FLOW, arguments.variant, "6_final.v")
    if arguments.signoff_dir is None:
        suffix = "" if arguments.variant == CHIP_VARIANT else f"-{arguments.variant}"
        arguments.signoff_dir = os.path.join(ROOT, f"build/signoff/chip{suffix}")
    for name in ("chip_netlist", "plane_netlist", "signoff_dir", "plane_signoff_dir", "sram_lib_dir", "out"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    return arguments


def main(argv):
    arguments = parse_arguments(argv)
    if arguments.self_test:
        return self_test(arguments)
    os.makedirs(arguments.out, exist_ok=True)
    summary_path = os.path.join(arguments.out, "flat_timing.txt")
    try:
        signoff_parasitics(arguments)
        check_inputs(arguments)
        snapshot_inputs(arguments)
    except (InputError, OSError) as error:
        say(f"flat timing: FAIL {error}")
        with open(summary_path, "w") as handle:
            handle.write(f"Flat timing of sezana_chip\n==========================\n\nFAIL: {error}\n")
        return 1

    chip_sessions = [Session("chip", mode, corner, arguments.out)
                     for mode in arguments.modes for corner in arguments.corners]
    plane_sessions = [] if arguments.no_plane_alone else [
        Session("plane", mode, corner, arguments.out) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        list(pool.map(lambda session: run_session(session, arguments), chip_sessions + plane_sessions))

    failures = []
    for session in chip_sessions + plane_sessions:
        failures += [f"{session.name}: {error}" for error in session.errors]
    for session in chip_sessions:
        for role in ROLES:
            slack = session.slack(role)
            if slack is not None and slack < 0:
                failures.append(f"{session.name}: {role} slack {slack:+.3f} ns, "
                                f"{session.figures.get(role + '_path', '')}")
    write_summary(summary_path, arguments, chip_sessions, plane_sessions, failures)
    say(f"flat timing: summary in {os.path.relpath(summary_path, ROOT)}")
    with open(summary_path) as handle:
        print(handle.read(), flush=True)
    if failures:
        say(f"flat timing: FAIL, {len(failures)} problems")
        return 1
    say("flat timing: PASS")
    return 0


# Self-test on bad inputs

def self_test(arguments):
    base = os.path.join(arguments.out, "self-test")
    if os.path.isdir(base):
        shutil.rmtree(base)
    os.makedirs(base)
    script = os.path.abspath(__file__)
    common = ["--chip-netlist", arguments.chip_netlist, "--plane-netlist", arguments.plane_netlist,
              "--sram-lib-dir", arguments.sram_lib_dir, "--sta", arguments.sta, "--threads", str(arguments.threads)]

    # Lay out a sign-off folder that links to the real report and SPEF files, with some corners left out or edited
    def signoff_copy(name, source, corners, edits=None, report=None):
        folder = os.path.join(base, name)
        os.makedirs(os.path.join(folder, "parasitics"))
        if report is None:
            os.symlink(os.path.join(source, "report.json"), os.path.join(folder, "report.json"))
        else:
            with open(os.path.join(folder, "report.json"), "w") as handle:
                json.dump(report, handle)
        for corner in corners:
            spef = f"{EXTRACTION_CORNERS[corner]}.spef"
            original = os.path.join(source, "parasitics", spef)
            target = os.path.join(folder, "parasitics", spef)
            if edits and corner in edits:
                with open(original) as reader, open(target, "w") as writer:
                    writer.writelines(edits[corner](reader))
            else:
                os.symlink(original, target)
        return folder

    # Keep only the first net of a SPEF
    def first_net(lines):
        for line in lines:
            yield line
            if line.startswith("*END"):
                break

    # Rename the first net that the SPEF annotates, so that its parasitics fit no net of the netlist
    def renamed_net(lines):
        lines = list(lines)
        net = next(line.split()[1] for line in lines if line.startswith("*D_NET "))
        for index, line in enumerate(lines):
            if line.startswith(net + " "):
                lines[index] = line.rstrip("\n") + "_renamed\n"
                say(f"self-test: renamed net {line.split()[1]} ({net}) in the fast chip SPEF")
                return lines
        raise InputError(f"no name map entry for {net}")

    chip_source = arguments.signoff_dir
    plane_source = arguments.plane_signoff_dir

    # Blank the digest of the chip's database in a copy of its report
    with open(os.path.join(chip_source, "report.json")) as handle:
        report = json.load(handle)
    database = sha256(os.path.join(os.path.dirname(arguments.chip_netlist), "6_final.odb"))
    report["inputs"] = {name: "0" * 64 if digest == database else digest
                        for name, digest in report.get("inputs", {}).items()}
    one_corner = ["--modes", "func", "--corners", "slow", "--no-plane-alone", "--jobs", "1"]
    both_corners = ["--modes", "func", "--no-plane-alone", "--jobs", str(arguments.jobs)]
    cases = [
        ("a chip sign-off folder without the fast SPEF",
         ["--signoff-dir", signoff_copy("chip_no_fast", chip_source, ["slow"]), "--plane-signoff-dir", plane_source],
         ["missing or empty input", "chip_no_fast/parasitics/fast_1p32V_m40C.spef"], []),
        ("a plane sign-off folder without the slow SPEF",
         ["--signoff-dir", chip_source, "--plane-signoff-dir", signoff_copy("plane_no_slow", plane_source, ["fast"])],
         ["missing or empty input", "plane_no_slow/parasitics/slow_1p08V_125C.spef"], []),
        ("a chip sign-off folder of another database",
         ["--signoff-dir", signoff_copy("chip_other", chip_source, ["slow", "fast"], report=report),
          "--plane-signoff-dir", plane_source], ["was signed off on another database"], []),
        ("a fast chip SPEF with a renamed net",
         ["--signoff-dir", signoff_copy("chip_renamed", chip_source, ["slow", "fast"], {"fast": renamed_net}),
          "--plane-signoff-dir", plane_source] + both_corners,
         ["chip func fast: ", "SPEF lines do not fit the netlist"], ["chip func slow: "]),
        ("a slow plane SPEF with one net",
         ["--signoff-dir", chip_source,
          "--plane-signoff-dir", signoff_copy("plane_short", plane_source, ["slow", "fast"], {"slow": first_net})]
         + one_corner, ["chip func slow: ", "nets lack parasitics"], []),
    ]
    passed = True
    for index, (label, extra, expected, absent) in enumerate(cases):
        out = os.path.join(base, f"case{index}")
        say(f"self-test: {label}")
        result = subprocess.run([sys.executable, script, "--out", out] + common + extra,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(base, f"case{index}.log"), "w") as handle:
            handle.write(result.stdout)
        summary = ""
        summary_path = os.path.join(out, "flat_timing.txt")
        if os.path.isfile(summary_path):
            with open(summary_path) as handle:
                summary = handle.read()
        missing = [text for text in expected if text not in summary]
        present = [text for text in absent if text in summary]
        if result.returncode != 0 and not missing and not present:
            say(f"self-test: PASS {label} failed the run with " + ", ".join(f"'{text}'" for text in expected))
        else:
            say(f"self-test: FAIL {label} gave status {result.returncode}, "
                f"missing {missing} and unexpected {present} in the summary")
            passed = False
    say("self-test: PASS" if passed else "self-test: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
