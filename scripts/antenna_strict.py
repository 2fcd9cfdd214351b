#!/usr/bin/env python3
# Antenna ratios of the chip's GDS, with a diode counted only from the layer that joins it to the gate

"""The sign-off command's antenna check reads the router's view of the chip, in which the planes' abstracts carry
no antenna figures, so a top wire into a plane input pin is judged against no gate. The kit's antenna deck reads
the GDS, but it lets any diode on a net relax every layer's limit to that of a protected gate, even where only a
higher metal joins the diode to the gate, and it counts a driver's drain as such a diode.

This check writes a copy of the kit's deck at run time in which a diode counts on a layer only when the layers up
to that one join it to the gate: the unprotected limits (Ant.b, Ant.d) then hold on every layer below the diode.
It runs that copy on the chip's routed GDS (the planes and SRAMs inside), and fails on any marker, on a deck that
did not finish, or on a report that it can't read. The copy is written from the kit's file each time, and each
change to it must match its expected text exactly once.

The GDS judged is the flow's routed GDS of the ECO variant, ahead of the seal ring and fill, which add only
floating metal and the ring and join no gate."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
CHIP_GDS = "build/flow/chip/results/ihp-sg13g2/chip/eco/6_final.gds"
TOP_CELL = "sezana_chip"

# Each change to the kit's deck: the text to find, its replacement, and why
PATCHES = [
    ("area(d) > 0.16 ? 1 : 0", "0",
     "the diode flag is never set from the whole net, so the protected limits (Ant.e, Ant.f) never apply"),
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },',
     "each layer's ratio also reads the diodes that the layers so far join to the gate"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"",
     "a layer adds nothing to the ratio where such a diode of the kit's minimum size is joined"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

# The ratio that each marker's category was judged on
RATIO_KEYS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


class InputError(Exception):
    pass


def say(message):
    print(message, flush=True)


def strict_deck(kit_deck, path):
    """Write the strict copy of the kit's antenna deck"""
    if not os.path.isfile(kit_deck):
        raise InputError(f"the kit's antenna deck {kit_deck} is missing")
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new, _ in PATCHES:
        count = text.count(old)
        if count != 1:
            raise InputError(f"the kit's deck holds '{old}' {count} times, expected once")
        text = text.replace(old, new)
    # The deck finds its rule tables beside itself; the copy is elsewhere
    if len(SCRIPT_DIR.findall(text)) != 1:
        raise InputError("the kit's deck does not set script_dir exactly once")
    text = SCRIPT_DIR.sub(lambda _: f"script_dir = {os.path.dirname(os.path.abspath(kit_deck))!r}", text)
    with open(path, "w") as handle:
        handle.write(text)


def run_deck(deck, gds, top, report, log, threads, timeout):
    """Run the deck; a crash, a time-out or a missing report is an error"""
    if not os.path.isfile(gds):
        raise InputError(f"GDS {gds} is missing")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise InputError("klayout is not installed")
        except subprocess.TimeoutExpired:
            raise InputError(f"the deck did not finish in {timeout} s (log {log})")
    if result.returncode != 0:
        raise InputError(f"the deck stopped with status {result.returncode} (log {log})")
    if not os.path.isfile(report):
        raise InputError(f"the deck wrote no report {report} (log {log})")


def read_report(path):
    """Markers of a report database: category, box and the deck's figures"""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"report {path} can't be read: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise InputError(f"report {path} has no categories or items section")
    markers = []
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        box = None
        figures = {}
        for value in item.iter("value"):
            text = value.text or ""
            shape = re.match(r"(?:polygon|box): \((.*)\)$", text)
            figure = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(v) for v in point.split(",")) for point in re.split(r"[;]", shape.group(1))]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif figure:
                figures[figure.group(1)] = float(figure.group(2))
            else:
                raise InputError(f"report {path}: unread value '{text[:80]}' in category {category}")
        if not category or box is None:
            raise InputError(f"report {path}: a marker without category or shape")
        markers.append((category, box, figures))
    return markers


def marker_ratio(category, figures):
    layer = category.split("_", 1)[1] if "_" in category else None
    key = RATIO_KEYS.get(layer)
    return figures.get(key) if key else None


def judge(markers):
    """Text of the verdict, and the count of markers"""
    lines = []
    by_category = {}
    for category, box, figures in markers:
        by_category.setdefault(category, []).append((box, figures))
    for category in sorted(by_category):
        entries = by_category[category]
        ratios = [marker_ratio(category, figures) for _, figures in entries]
        ratios = [r for r in ratios if r is not None]
        worst = f", worst ratio {max(ratios):.1f}" if ratios else ""
        lines.append(f"  {category}: {len(entries)} markers{worst}")
        for box, figures in entries[:12]:
            ratio = marker_ratio(category, figures)
            figure = f" ratio {ratio:.1f}" if ratio is not None else ""
            lines.append(f"    at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}){figure}")
        if len(entries) > 12:
            lines.append(f"    and {len(entries) - 12} more")
    return lines, len(markers)


def check(gds, top, out, threads, timeout, kit_deck):
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "antenna_strict.drc")
    report = os.path.join(out, "antenna_strict.lyrdb")
    log = os.path.join(out, "antenna_strict.log")
    strict_deck(kit_deck, deck)
    run_deck(deck, gds, top, report, log, threads, timeout)
    return judge(read_report(report))


# Self-test: one transistor whose gate is joined to Metal1 (and to a diode) in three ways

def test_layout(path, plate, diode_layer):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_test")

    def draw(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))

    activ, gatpoly, cont, metal1, via1, metal2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
    # Transistor: a gate of 0.13 x 1 um, its poly led out to a contact on the field
    draw(activ, 0, 0, 2, 1)
    draw(gatpoly, 0.935, -0.2, 1.065, 2.4)
    draw(gatpoly, 0.7, 2.3, 1.3, 2.9)
    draw(cont, 0.92, 2.52, 1.08, 2.68)
    draw(metal1, 0.7, 2.3, 1.3, 2.9)
    if plate:
        # 1,000 um2 of Metal1 on a gate of 0.13 um2: a ratio near 7,700
        draw(metal1, 1.3, 2.3, 101.3, 12.3)
    if diode_layer:
        # A diode of 1 um2, joined to the gate's metal only through Metal2 or through Metal1
        draw(activ, 5, 20, 6, 21)
        draw(cont, 5.42, 20.42, 5.58, 20.58)
        draw(metal1, 5.2, 20.2, 5.8, 20.8)
        if diode_layer == "metal2":
            draw(via1, 5.405, 20.405, 5.595, 20.595)
            draw(metal2, 5.2, 12.0, 5.8, 20.8)
            draw(via1, 5.405, 12.105, 5.595, 12.295)
        else:
            draw(metal1, 5.2, 12.0, 5.8, 20.8)
    layout.write(path)


def self_test():
    cases = [
        # name, plate, diode layer, expected markers
        ("small Metal1 on the gate", False, None, False),
        ("a Metal1 plate with no diode", True, None, True),
        ("a Metal1 plate whose diode joins through Metal2", True, "metal2", True),
        ("a Metal1 plate whose diode joins on Metal1", True, "metal1", False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for index, (name, plate, diode_layer, expected) in enumerate(cases):
            gds = os.path.join(folder, f"case{index}.gds")
            test_layout(gds, plate, diode_layer)
            try:
                lines, count = check(gds, "antenna_test", os.path.join(folder, f"case{index}"), 1, 600,
                                     os.path.join(DECK_DIR, "antenna.drc"))
            except InputError as error:
                say(f"self-test: FAIL {name}: the check could not run: {error}")
                failures += 1
                continue
            found = count > 0
            verdict = "ok" if found == expected else "FAIL"
            failures += found != expected
            say(f"self-test: {verdict} {name}: {count} markers, {'markers' if expected else 'none'} expected")
            for line in lines:
                say(line)
        # A deck whose text has changed must stop the check
        changed = os.path.join(folder, "changed.drc")
        with open(os.path.join(DECK_DIR, "antenna.drc")) as handle:
            text = handle.read().replace(PATCHES[0][0], "area(d) > 0.2 ? 1 : 0")
        with open(changed, "w") as handle:
            handle.write(text)
        try:
            strict_deck(changed, os.path.join(folder, "copy.drc"))
            say("self-test: FAIL a changed kit deck was patched without error")
            failures += 1
        except InputError as error:
            say(f"self-test: ok a changed kit deck stops the check: {error}")
        # An unreadable report must stop the check
        broken = os.path.join(folder, "broken.lyrdb")
        with open(broken, "w") as handle:
            handle.write("<report-database><categories/>")
        try:
            read_report(broken)
            say("self-test: FAIL a truncated report was read")
            failures += 1
        except InputError as error:
            say(f"self-test: ok a truncated report stops the check: {error}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Strict antenna deck on the chip's GDS")
    parser.add_argument("--gds", default=os.path.join(ROOT, CHIP_GDS))
    parser.add_argument("--top", default=TOP_CELL)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "signoff", "antenna_strict"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--kit-deck", default=os.path.join(DECK_DIR, "antenna.drc"))
    parser.add_argument("--self-test", action="store_true", help="show that bad layouts and inputs fail the check")
    options = parser.parse_args()

    if options.self_test:
        failures = self_test()
        say(f"antenna strict: self-test {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    start = time.time()
    try:
        lines, count = check(options.gds, options.top, options.out, options.threads, options.timeout,
                             options.kit_deck)
    except InputError as error:
        say(f"antenna strict: FAIL {error}")
        return 1
    say(f"antenna strict: {options.gds}, top cell {options.top}")
    for line in lines:
        say(line)
    verdict = "PASS" if count == 0 else "FAIL"
    say(f"antenna strict: {verdict} {count} markers, report in {options.out}, {time.time() - start:.0f} s")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
