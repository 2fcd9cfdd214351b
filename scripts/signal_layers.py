#!/usr/bin/env python3
# Signal layers of the routed chip

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "signal_layers.tcl")
CHIP_RESULTS = os.path.join(ROOT, "build/flow/chip/results/ihp-sg13g2/chip/eco")
PAD_PATTERN = "sg13g2_IOPad*"
BOND_PAD = "bondpad_70x70"
LISTED = 20
PRINT_LIMIT = 1000

# The statement of work (Targets) keeps signals on Metal1 to Metal5
TOP_SIGNAL_LAYER = "Metal5"

KINDS = ("segment", "patch", "via", "special", "port-pin", "cell-pin")
COLUMNS = {"segment": "Segments", "patch": "Patches", "via": "Vias", "special": "Special",
           "port-pin": "Port pins", "cell-pin": "Cell pins"}


class InputError(Exception):
    pass


def say(message):
    print(message, flush=True)


# One openroad session of the Tcl script

def run_step(step, settings, log):
    environment = dict(os.environ)
    environment.update({"SL_STEP": step, "SL_TOP_LAYER": TOP_SIGNAL_LAYER, "SL_PAD_PATTERN": PAD_PATTERN,
                        "SL_BOND_MASTER": BOND_PAD, "SL_PRINT_LIMIT": str(PRINT_LIMIT)})
    environment.update(settings)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", TCL],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=os.path.dirname(log), timeout=1800)
    except FileNotFoundError:
        raise InputError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise InputError(f"openroad {step} step timed out, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, flags=re.M):
        tail = "\n".join(text.splitlines()[-15:])
        raise InputError(f"openroad {step} step failed (exit {result.returncode}), see {log}:\n{tail}")
    say(f"signal layers: {step} step done in {time.time() - start:.0f} s")
    return text


# Records of the check step; the summary must close them

def parse(text):
    figures = {"counts": {}, "offences": [], "layers": [], "above": [], "summary": None, "instances": None}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("SL "):
            continue
        if figures["summary"] is not None:
            raise InputError(f"log line {number} follows the summary: '{line}'")
        words = line.split()
        try:
            if words[1] == "count" and len(words) == 5:
                figures["counts"][(words[2], words[3])] = int(words[4])
            elif words[1] == "offence" and len(words) >= 9:
                figures["offences"].append({"kind": words[2], "layer": words[3],
                                            "at": tuple(float(value) for value in words[4:8]),
                                            "net": " ".join(words[8:])})
            elif words[1] == "layers":
                figures["layers"] = words[2:]
            elif words[1] == "above":
                figures["above"] = words[2:]
            elif words[1] == "instances" and words[2::2] == ["pads", "bond"]:
                figures["instances"] = {"pads": int(words[3]), "bond": int(words[5])}
            elif words[1] == "summary" and words[2::2] == ["nets", "wired", "offences"]:
                figures["summary"] = {"nets": int(words[3]), "wired": int(words[5]), "offences": int(words[7])}
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise InputError(f"log line {number} is not understood: '{line}'")
    if figures["summary"] is None:
        raise InputError("the check step ended without its summary line")

    # Cross-check the records against the summary
    summary = figures["summary"]
    nets = sum(value for (kind, _), value in figures["counts"].items() if kind == "net")
    if nets != summary["nets"]:
        raise InputError(f"net counts add up to {nets}, the summary gives {summary['nets']}")
    listed = min(summary["offences"], PRINT_LIMIT)
    if len(figures["offences"]) != listed:
        raise InputError(f"{len(figures['offences'])} offences listed, {listed} expected from the summary")
    for kind, layer in figures["counts"]:
        base = kind[:-len("-excepted")] if kind.endswith("-excepted") else kind
        if kind != "net" and (base not in KINDS or layer not in figures["layers"]):
            raise InputError(f"count of {kind} on {layer} is not understood")
    if not figures["above"] or figures["instances"] is None:
        raise InputError("the check step gave no layers above the top signal layer or no instance count")
    if summary["nets"] == 0:
        raise InputError("the database holds no signal or clock net")
    if summary["wired"] == 0 or not any(kind == "segment" for kind, _ in figures["counts"]):
        raise InputError("the database holds no routed signal wire")
    return figures


def check(odb, log):
    if not os.path.isfile(odb) or os.path.getsize(odb) == 0:
        raise InputError(f"routed database {odb} is missing or empty")
    say(f"signal layers: checking {odb}")
    return parse(run_step("check", {"SL_ODB": odb}, log))


def report(figures, odb):
    counts = figures["counts"]
    summary = figures["summary"]
    instances = figures["instances"]
    nets = ", ".join(f"{value} {kind.lower()}" for (group, kind), value in sorted(counts.items()) if group == "net")
    lines = [
        "Signal layers of the routed chip",
        "",
        f"Database {odb}",
        f"Signals stay on {TOP_SIGNAL_LAYER} and below. Above it: {' '.join(figures['above'])}.",
        f"Nets read: {summary['nets']} ({nets}), {summary['wired']} with routed wire. Supply nets are left out.",
        f"Pad cells ({PAD_PATTERN}) {instances['pads']}, bond pads ({BOND_PAD}) {instances['bond']}.",
        "",
        f"{'Layer':<11}" + "".join(f"{COLUMNS[kind]:>11}" for kind in KINDS) + f"{'Excepted':>10}",
    ]
    totals = dict.fromkeys(KINDS, 0)
    excepted_total = 0
    for layer in figures["layers"]:
        row = [counts.get((kind, layer), 0) for kind in KINDS]
        excepted = sum(counts.get((kind + "-excepted", layer), 0) for kind in ("port-pin", "cell-pin"))
        if not any(row):
            continue
        for kind, value in zip(KINDS, row):
            totals[kind] += value
        excepted_total += excepted
        lines.append(f"{layer:<11}" + "".join(f"{value:>11}" for value in row) + f"{excepted:>10}")
    lines.append(f"{'Total':<11}" + "".join(f"{totals[kind]:>11}" for kind in KINDS) + f"{excepted_total:>10}")
    port_excepted = sum(value for (kind, _), value in counts.items() if kind == "port-pin-excepted")
    cell_excepted = sum(value for (kind, _), value in counts.items() if kind == "cell-pin-excepted")
    lines += [
        "",
        f"Wire shapes {totals['segment'] + totals['patch']} (segments and patches), vias {totals['via']}, "
        f"special shapes of signal nets {totals['special']}, pin shapes {totals['port-pin'] + totals['cell-pin']}.",
        f"Excepted above {TOP_SIGNAL_LAYER}: {port_excepted} port pin shapes inside a bond pad of their own net and "
        f"{cell_excepted} pin shapes of pad cells and bond pads.",
        "",
        f"Offences: {summary['offences']}",
    ]
    for offence in figures["offences"][:LISTED]:
        x0, y0, x1, y1 = offence["at"]
        where = f"{x0:.3f},{y0:.3f}" if (x0, y0) == (x1, y1) else f"{x0:.3f},{y0:.3f} to {x1:.3f},{y1:.3f}"
        lines.append(f"  {offence['net']}  {offence['kind']} on {offence['layer']} at {where} um")
    if summary["offences"] > LISTED:
        lines.append(f"  and {summary['offences'] - LISTED} more")
    verdict = "PASS" if summary["offences"] == 0 else "FAIL"
    lines += ["", f"Verdict {verdict}"]
    return "\n".join(lines) + "\n", verdict


# Broken inputs and one added TopMetal1 wire must fail, the untouched chip must pass

def self_test(options):
    say("signal layers: self-test")
    failures = 0
    lines = []

    def outcome(passed, message):
        nonlocal failures
        text = f"signal layers: self-test {'PASS' if passed else 'FAIL'} {message}"
        say(text)
        lines.append(text)
        if not passed:
            failures += 1

    with tempfile.TemporaryDirectory(prefix="signal_layers_") as folder:
        absent = os.path.join(folder, "absent.odb")
        cases = [
            ("a missing database", lambda: check(absent, os.path.join(folder, "absent.log"))),
            ("a log without its summary line", lambda: parse("SL layers Metal1\nSL count net SIGNAL 3\n")),
            ("a log with an unknown record", lambda: parse("SL wire Metal2 3\nSL summary nets 0 wired 0 offences 0\n")),
        ]
        for name, case in cases:
            try:
                case()
            except InputError as error:
                outcome(True, f"{name} stops the check ({str(error).splitlines()[0]})")
            else:
                outcome(False, f"{name} went through")

        # The untouched database
        try:
            figures = check(options.odb, os.path.join(folder, "untouched.log"))
            _, verdict = report(figures, options.odb)
            outcome(verdict == "PASS", f"the untouched database gives {verdict} with "
                    f"{figures['summary']['offences']} offences on {figures['summary']['nets']} nets")
        except InputError as error:
            outcome(False, f"the untouched database stops the check: {error}")
            figures = None

        # A copy with one signal wire on TopMetal1
        copy = os.path.join(folder, "injected.odb")
        try:
            text = run_step("inject", {"SL_ODB": options.odb, "SL_ODB_OUT": copy}, os.path.join(folder, "inject.log"))
            added = re.search(r"^SL injected (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (.+)$", text, flags=re.M)
            if not added:
                raise InputError("the inject step named no added wire")
            layer, via, net = added.group(1), added.group(2), added.group(7)
            say(f"signal layers: added {layer} through {via} to net {net} at {added.group(3)},{added.group(4)}")
            broken = check(copy, os.path.join(folder, "injected.log"))
            _, verdict = report(broken, copy)
            found = {(offence["kind"], offence["layer"]) for offence in broken["offences"] if offence["net"] == net}
            expected = {("segment", layer), ("via", "TopVia1")}
            before = figures["summary"]["offences"] if figures else 0
            grown = broken["summary"]["offences"] - before
            outcome(verdict == "FAIL" and expected <= found and grown == 2,
                    f"the copy with a {layer} wire on {net} gives {verdict} with {grown} more offences, "
                    f"{', '.join(f'{kind} on {name}' for kind, name in sorted(found)) or 'none'} on that net")
        except InputError as error:
            outcome(False, f"the copy with a TopMetal1 wire could not be checked: {error}")

    verdict = "FAIL" if failures else "PASS"
    lines.append(f"signal layers: self-test {verdict}")
    os.makedirs(os.path.dirname(options.out), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Signal and clock wires of the routed chip stay on Metal5 and below")
    parser.add_argument("--odb", default=os.path.join(CHIP_RESULTS, "6_final.odb"))
    parser.add_argument("--out", help="report file (default build/signoff/signal_layers.txt, or "
                        "signal_layers_self_test.txt with --self-test)")
    parser.add_argument("--self-test", action="store_true",
                        help="show that bad inputs and an added TopMetal1 wire fail and the untouched chip passes")
    options = parser.parse_args()
    if options.out is None:
        name = "signal_layers_self_test.txt" if options.self_test else "signal_layers.txt"
        options.out = os.path.join(ROOT, "build", "signoff", name)
    options.odb = os.path.abspath(options.odb)
    options.out = os.path.abspath(options.out)

    if options.self_test:
        failures = self_test(options)
        say(f"signal layers: self-test {'FAIL' if failures else 'PASS'}, written to {options.out}")
        return 1 if failures else 0

    start = time.time()
    os.makedirs(os.path.dirname(options.out), exist_ok=True)
    log = os.path.splitext(options.out)[0] + ".log"
    try:
        figures = check(options.odb, log)
    except InputError as error:
        say(f"signal layers: FAIL {error}")
        return 1
    text, verdict = report(figures, options.odb)
    with open(options.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    say(f"signal layers: {verdict} {figures['summary']['offences']} offences, report in {options.out}, "
        f"{time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
