#!/usr/bin/env python3
# Registers changed by the overflow ECO

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from overflow_netlist import Failure, Netlist, liberty_cells, liberty_functions, to_json  # noqa: E402

PATTERNS = 256
CHECK_PATTERNS = 4096


def cut_module(netlist, label, inputs, outputs, prefix):
    """Verilog of the netlist's logic between its cuts: an input for each cut, an output for each (name, bit).
    Each output is its bit XOR an input of its own. equiv_make puts an $equiv cell on every port that both
    modules name, and a port that is a bit of the logic itself would carry that $equiv into the cones of the
    other outputs, whose proofs then assume it, proven or not."""
    masks = [f"mask_{name}" for name, _ in outputs]
    lines = [f"module {label} ({', '.join(list(inputs.values()) + masks + [name for name, _ in outputs])});"]
    lines += [f"  input {name};" for name in list(inputs.values()) + masks]
    lines += [f"  output {name};" for name, _ in outputs]

    def wire(bit):
        if bit in ("0", "1"):
            return f"1'b{bit}"
        kind, what = netlist.source(bit)
        if kind == "cut":
            return inputs[what]
        if kind == "const":
            return f"1'b{what}"
        return f"{prefix}{bit}"

    logic = [name for name in netlist.cells if netlist.kind(name) == "logic"]
    bits = sorted({bit for name in logic for bits in netlist.cells[name]["connections"].values() for bit in bits
                   if isinstance(bit, int)})
    lines += [f"  wire {prefix}{bit};" for bit in bits]
    for index, name in enumerate(logic):
        cell = netlist.cells[name]
        pins = []
        for pin, pin_bits in cell["connections"].items():
            if len(pin_bits) != 1:
                raise Failure(f"{name} has a bus pin {pin}")
            if cell["port_directions"][pin] == "output":
                pins.append(f".{pin}({prefix}{pin_bits[0]})")
            else:
                pins.append(f".{pin}({wire(pin_bits[0])})")
        lines.append(f"  {cell['type']} {prefix}cell{index} ({', '.join(pins)});")
    for name, bit in outputs:
        lines.append(f"  sg13g2_xor2_1 {prefix}{name} (.A({wire('0' if bit is None else bit)}), .B(mask_{name}), .X({name}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(args, tag, start, patched, inputs, start_outputs, patched_outputs):
    """Names of the outputs that equiv_simple can't prove equal, each on its whole combinational cone."""
    for netlist, label, outputs, prefix in ((start, "start", start_outputs, "a"), (patched, "patched", patched_outputs, "b")):
        with open(os.path.join(args.work, f"{tag}_{label}.v"), "w") as file:
            file.write(cut_module(netlist, label, inputs, outputs, prefix))
    script = "; ".join([
        f"read_liberty -ignore_miss_func {args.liberty}",
        f"read_verilog {os.path.join(args.work, f'{tag}_start.v')} {os.path.join(args.work, f'{tag}_patched.v')}",
        "hierarchy -check", "flatten", "opt_clean",
        "equiv_make start patched equiv", "hierarchy -top equiv", "equiv_simple", "equiv_status",
    ])
    log = os.path.join(args.work, f"{tag}.log")
    result = subprocess.run(["yosys", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"yosys stopped, see {log}: {result.stderr.strip()[-400:]}")
    text = open(log).read()
    found = re.search(r"Found (\d+) \$equiv cells in equiv:.*?Of those cells (\d+) are proven and (\d+) are unproven",
                      text, re.S)
    if not found:
        raise Failure(f"no equiv_status summary in {log}")
    total, proven, unproven = map(int, found.groups())
    if total != len(start_outputs):
        raise Failure(f"equiv_make matched {total} outputs of {len(start_outputs)}")
    differ = set(re.findall(r"Unproven \$equiv \S+: \\(\w+)_gold \\\w+_gate", text))
    if len(differ) != unproven:
        raise Failure(f"equiv_status lists {len(differ)} unproven outputs, and counts {unproven}")
    return differ


def main():
    parser = argparse.ArgumentParser(description="Compare the next-state functions of two netlists, register by register.")
    parser.add_argument("--start", required=True, help="release netlist")
    parser.add_argument("--patched", required=True, help="netlist of the patched sources")
    parser.add_argument("--liberty", required=True, help="standard cells")
    parser.add_argument("--lib", action="append", default=[], help="other cells' Liberty, for their pins")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        kinds = liberty_cells(args.liberty)
        libraries = [args.liberty] + args.lib
        print("overflow_compare: reading both netlists")
        start = Netlist(to_json(args.start, libraries, args.work, "start"), kinds)
        patched = Netlist(to_json(args.patched, libraries, args.work, "patched"), kinds)
        start_ends, patched_ends = start.endpoints(), patched.endpoints()
        print(f"overflow_compare: {len(start.registers)} and {len(patched.registers)} registers, "
              f"{len(start_ends)} and {len(patched_ends)} endpoints")

        # Every cut of either netlist becomes an input of the same name in both
        cuts = set()
        for netlist in (start, patched):
            for name in netlist.cells:
                if netlist.kind(name) in ("sequential", "macro"):
                    cell = netlist.cells[name]
                    for pin, bits in cell["connections"].items():
                        if cell["port_directions"][pin] in ("output", "inout"):
                            cuts.update(netlist.pin_key(name, pin, index) for index in range(len(bits)))
            for port, value in netlist.ports.items():
                if value["direction"] in ("input", "inout"):
                    cuts.update(f"port:{port}" + (f"[{index}]" if len(value["bits"]) > 1 else "")
                                for index in range(len(value["bits"])))
        inputs = {key: f"cut{index}" for index, key in enumerate(sorted(cuts))}
        shared = sorted(start_ends.keys() & patched_ends.keys())

        # Refuse a cone that reads an undriven bit, whose value neither netlist fixes
        for netlist, ends, label in ((start, start_ends, "release"), (patched, patched_ends, "patched")):
            _, _, _, undriven = netlist.cone([ends[key] for key in shared])
            if undriven:
                raise Failure(f"the {label} netlist has {len(undriven)} undriven bits behind its endpoints")

        # Prove each shared endpoint on its whole combinational cone
        print(f"overflow_compare: proving {len(shared)} endpoints")
        names = {key: f"end{index}" for index, key in enumerate(shared)}
        differ = prove(args, "equiv", start, patched, inputs, [(names[key], start_ends[key]) for key in shared],
                       [(names[key], patched_ends[key]) for key in shared])
        keys = {name: key for key, name in names.items()}
        differs = sorted(keys[name] for name in differ)
        print(f"overflow_compare: {len(shared) - len(differs)} endpoints proved equal, {len(differs)} differ")

        # Sort the differences by register
        changed = {}
        for key in differs:
            owner, pin = key.rsplit("/", 1)
            changed.setdefault(owner, []).append(pin)
        new = sorted(patched_ends.keys() - start_ends.keys())
        removed = sorted(start_ends.keys() - patched_ends.keys())
        new_registers = sorted(set(patched.registers) - set(start.registers))
        removed_registers = sorted(set(start.registers) - set(patched.registers))
        for owner, pins in changed.items():
            if owner.startswith("reg:") and "CLK" in pins:
                raise Failure(f"the clock of {owner[4:]} differs, which this ECO does not change")
        for key in new + removed:
            if key.startswith(("inst:", "port:")):
                raise Failure(f"{key} is only in one netlist: a macro, pad or port changed")

        # Find the release's nets that already carry a signal of the new cones: equal on random patterns first,
        # then proved, so that the patch can read them in place of copying their logic
        rebuilt = [patched_ends[key] for key in differs + new]
        cone, _, _, _ = patched.cone(rebuilt)
        functions = liberty_functions(args.liberty)
        generator = random.Random(1)
        words = {key: generator.getrandbits(PATTERNS) for key in inputs}
        start_values = start.simulate(functions, words, PATTERNS)
        patched_values = patched.simulate(functions, words, PATTERNS)
        named = start.bit_names()
        by_value = defaultdict(list)
        for bit, value in start_values.items():
            if isinstance(bit, int) and bit in named and value not in (0, (1 << PATTERNS) - 1):
                by_value[value].append(bit)
        candidates = []
        for cell in sorted(cone):
            for pin, bits in patched.cells[cell]["connections"].items():
                if patched.cells[cell]["port_directions"][pin] == "output" and patched_values[bits[0]] in by_value:
                    candidates += [(bits[0], other) for other in by_value[patched_values[bits[0]]][:4]]
        print(f"overflow_compare: {len(cone)} gates behind the changed and new endpoints; "
              f"{len(candidates)} of their nets match a release net on {PATTERNS} random patterns")
        reuse = {}
        if candidates:
            pairs = [(f"same{index}", bit, other) for index, (bit, other) in enumerate(candidates)]
            unproven = prove(args, "reuse", start, patched, inputs, [(name, other) for name, _, other in pairs],
                             [(name, bit) for name, bit, _ in pairs])
            for name, bit, other in pairs:
                if name not in unproven and str(bit) not in reuse:
                    reuse[str(bit)] = named[other]
        print(f"overflow_compare: {len(reuse)} nets of the new cones proved equal to release nets")

        # Hold every proof to a second set of random patterns; a disagreement means the proof is not sound
        generator = random.Random(2)
        words = {key: generator.getrandbits(CHECK_PATTERNS) for key in inputs}
        start_values = start.simulate(functions, words, CHECK_PATTERNS)
        patched_values = patched.simulate(functions, words, CHECK_PATTERNS)

        def read(netlist, values, bit):
            if bit not in values:
                kind, what = netlist.source(bit)
                values[bit] = words[what] if kind == "cut" else ((1 << CHECK_PATTERNS) - 1) * what if kind == "const" else 0
            return values[bit]

        wrong = [key for key in shared if key not in differs and
                 read(start, start_values, start_ends[key]) != read(patched, patched_values, patched_ends[key])]
        if candidates:
            wrong += [f"net {bit}" for name, bit, other in pairs if name not in unproven
                      and read(patched, patched_values, bit) != read(start, start_values, other)]
        if wrong:
            raise Failure(f"{len(wrong)} proved equalities fail on random patterns, {', '.join(wrong[:5])}")

        report = {
            "changed_registers": {owner[4:]: pins for owner, pins in sorted(changed.items()) if owner.startswith("reg:")},
            "changed_endpoints": sorted(key for key in differs if not key.startswith("reg:")),
            "new_registers": {key: patched.registers[key] for key in new_registers},
            "removed_registers": {key: start.registers[key] for key in removed_registers},
            "reuse": reuse,
            "patched_json": os.path.join(args.work, "patched.json"),
            "proven": len(shared) - len(differs),
        }
        with open(args.out, "w") as file:
            json.dump(report, file, indent=1)
        print(f"overflow_compare: {len(report['changed_registers'])} registers changed, {len(new_registers)} new, "
              f"{len(removed_registers)} removed, {len(report['changed_endpoints'])} other endpoints changed")
        for key in report["changed_registers"]:
            print(f"overflow_compare: changed {key} ({', '.join(report['changed_registers'][key])})")
        for key in new_registers:
            print(f"overflow_compare: new {key}")
        for key in removed_registers:
            print(f"overflow_compare: removed {key}")
        for key in report["changed_endpoints"]:
            print(f"overflow_compare: changed endpoint {key}")
    except Failure as failure:
        print(f"overflow_compare: FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
