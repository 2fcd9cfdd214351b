#!/usr/bin/env python3
# Figures of the overflow ECO against the release

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from overflow_netlist import liberty_cells  # noqa: E402
from overflow_patch import Database  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count what the ECO added, removed, moved and rerouted.")
    parser.add_argument("--release", required=True, help="dump of the release's routed chip")
    parser.add_argument("--final", required=True, help="dump of the ECO's routed chip")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--fill", nargs="+", required=True)
    parser.add_argument("--rerouted", nargs="+", required=True, help="lists of the nets whose wires were dropped")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = liberty_cells(args.liberty)
    release = Database(args.release, kinds, args.fill)
    final = Database(args.final, kinds, args.fill)

    def cells(database, wanted):
        return {name for name in database.insts if (database.kind(name) in ("fill", "diode")) == bool(wanted)
                and (not wanted or database.kind(name) == wanted)}

    logic_before, logic_after = cells(release, None), cells(final, None)
    fill_before, fill_after = cells(release, "fill"), cells(final, "fill")
    diode_before, diode_after = cells(release, "diode"), cells(final, "diode")
    kept = logic_before & logic_after
    moved = sorted(name for name in kept if (release.insts[name]["box"], release.insts[name]["orient"]) !=
                   (final.insts[name]["box"], final.insts[name]["orient"]))
    resized = sorted(name for name in kept if release.insts[name]["master"] != final.insts[name]["master"])
    clock_before, clock_after = release.clock_cells(), final.clock_cells()
    clock_changes = sorted(clock_before ^ clock_after) + sorted(
        name for name in clock_before & clock_after
        if (release.insts[name]["master"], release.insts[name]["box"]) != (final.insts[name]["master"], final.insts[name]["box"]))
    rerouted = set()
    for path in args.rerouted:
        rerouted |= {line.strip() for line in open(path) if line.strip()}

    figures = {
        "cells_added": len(logic_after - logic_before),
        "cells_removed": len(logic_before - logic_after),
        "release_cells_moved": len(moved),
        "release_cells_resized": len(resized),
        "clock_cells_changed": len(clock_changes),
        "diodes_added": len(diode_after - diode_before),
        "fill_removed": len(fill_before - fill_after),
        "fill_added": len(fill_after - fill_before),
        "nets_rerouted": len(rerouted),
        "moved": moved, "resized": resized, "clock_changes": clock_changes,
    }
    with open(args.out, "w") as file:
        json.dump(figures, file, indent=1)
    for key, value in figures.items():
        if not isinstance(value, list):
            print(f"overflow_figures: {key} {value}")
    for name in moved:
        print(f"overflow_figures: release cell moved: {name}")
    for name in resized:
        print(f"overflow_figures: release cell resized: {name}")
    for name in clock_changes:
        print(f"overflow_figures: clock cell added, removed, moved or resized: {name}")
    if moved or resized or clock_changes:
        print("overflow_figures: FAIL the ECO moved, resized or added release or clock cells")
        sys.exit(1)


if __name__ == "__main__":
    main()
