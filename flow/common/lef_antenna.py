# Antenna areas of a block abstract

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"lef antenna: FAIL {message}", flush=True)
    sys.exit(1)


def largest(areas):
    return max((area for area, layer in areas), default=0.0)


def first(line):
    words = line.split()
    return words[0] if words else ""


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return largest(mterm.getDefaultAntennaModel().getGateArea())


# Sum the gates behind each input and the drivers of each output
tech = Tech()
design = Design(tech)
design.readDb(os.environ["VIEW_ODB"])
figures = {}
for bterm in design.getBlock().getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    direction = bterm.getIoType()
    iterms = bterm.getNet().getITerms() if bterm.getNet() else []
    if direction == "INPUT":
        keyword = "ANTENNAGATEAREA"
        area = sum(gate_area(iterm.getMTerm()) for iterm in iterms if iterm.getMTerm().getIoType() == "INPUT")
    elif direction == "OUTPUT":
        keyword = "ANTENNADIFFAREA"
        area = sum(largest(iterm.getMTerm().getDiffArea()) for iterm in iterms
                   if iterm.getMTerm().getIoType() in ("OUTPUT", "INOUT"))
    else:
        fail(f"pin {name} is {direction}, which has no rule here")
    figures[name] = (keyword, round(area, 4))
    if area == 0.0:
        print(f"lef antenna: pin {name} has no {keyword} behind it in the netlist, so its PIN gets none", flush=True)
print(f"lef antenna: {len(figures)} signal pins in {os.environ['VIEW_ODB']}", flush=True)

# Split the abstract into its PIN blocks
path = os.environ["VIEW_LEF"]
with open(path) as handle:
    lines = handle.read().splitlines()
if not any(first(line) == "MACRO" for line in lines) or lines[-1].strip() != "END LIBRARY":
    fail(f"{path} is no complete macro LEF")
blocks = []
pin = None
for line in lines:
    words = line.split()
    if pin is None and words[:1] == ["PIN"] and len(words) == 2:
        pin = [words[1], line]
        continue
    if pin is None:
        blocks.append(line)
        continue
    pin.append(line)
    if words == ["END", pin[0]]:
        blocks.append(pin)
        pin = None
    elif words[:1] in (["PIN"], ["MACRO"], ["OBS"]):
        fail(f"PIN {pin[0]} in {path} has no END")
if pin is not None:
    fail(f"PIN {pin[0]} in {path} has no END")

# Write each pin's area on the layer of its shapes, after USE as the kit's cell LEF does
found = set()
written = 0
text = []
for block in blocks:
    if isinstance(block, str):
        text.append(block)
        continue
    name, body = block[0], block[1:]
    if any(first(line).startswith("ANTENNA") for line in body):
        fail(f"PIN {name} in {path} has antenna figures already")
    found.add(name)
    if name not in figures or figures[name][1] == 0.0:
        text.extend(body)
        continue
    keyword, area = figures[name]
    layers = [line.split()[1] for line in body if first(line) == "LAYER"]
    uses = [index for index, line in enumerate(body) if first(line) in ("DIRECTION", "USE")]
    if not layers or not uses:
        fail(f"PIN {name} in {path} has no LAYER or no DIRECTION")
    entry = [f"    ANTENNADIFFAREA {area} LAYER {layers[0]} ;"]
    if keyword == "ANTENNAGATEAREA":
        entry = ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {area} LAYER {layers[0]} ;"]
    text.extend(body[:uses[-1] + 1] + entry + body[uses[-1] + 1:])
    written += 1
missing = sorted(set(figures) - found)
if missing:
    fail(f"{path} has no PIN for {' '.join(missing)}")
with open(path, "w") as handle:
    handle.write("\n".join(text) + "\n")
print(f"lef antenna: wrote {written} of {len(figures)} pins into {path}", flush=True)

# Read the abstract back and compare every figure
check = odb.dbDatabase.create()
odb.read_lef(check, os.environ["TECH_LEF"])
odb.read_lef(check, path)
master = check.findMaster(design.getBlock().getName())
if master is None:
    fail(f"{path} gives no macro {design.getBlock().getName()}")
for name, (keyword, area) in figures.items():
    mterm = master.findMTerm(name)
    if mterm is None:
        fail(f"{path} reads back without PIN {name}")
    read = gate_area(mterm) if keyword == "ANTENNAGATEAREA" else largest(mterm.getDiffArea())
    if abs(read - area) > 1e-6:
        fail(f"PIN {name} reads back {keyword} {read}, not {area}")
print(f"lef antenna: {path} reads back with every figure", flush=True)
