import argparse
import re
import sys
from pathlib import Path

import odb

# Ring or chain pins on the east edge and on the west edge, paired by the groups they match.
PARTNERS = {
    "aln_engine": (r"(feed|result)_out_(.+)", r"(feed|result)_in_(.+)"),
    "aln_tile": (r"east_([a-z]+)_(?:in|out)(.*)", r"west_([a-z]+)_(?:in|out)(.*)"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="the kit's technology LEF")
parser.add_argument("abstract", help="the level's LEF abstract")
arguments = parser.parse_args()

faults = []


def fail(text):
    print(f"abstract_abutment: FAIL {text}")
    sys.stdout.flush()
    sys.exit(1)


# ABSTRACT
for path in (arguments.tech, arguments.abstract):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
database = odb.dbDatabase.create()
odb.read_lef(database, arguments.tech)
library = odb.read_lef(database, arguments.abstract)
masters = list(library.getMasters()) if library else []
if len(masters) != 1 or masters[0].getName() not in PARTNERS:
    fail(f"{arguments.abstract} holds {[master.getName() for master in masters]}, not one of {sorted(PARTNERS)}")
master = masters[0]
name = master.getName()
dbu = database.getTech().getDbUnitsPerMicron()


def um(value):
    return value / dbu


# CONTENTS
# An abstract without pin shapes, obstructions or supply pins would place, and then fail in
# the chip's routing or power grid, so each must be there.
signals = {}
supplies = {}
for mterm in master.getMTerms():
    shapes = [(box.getTechLayer().getName(), box) for pin in mterm.getMPins() for box in pin.getGeometry()
              if box.getTechLayer()]
    if mterm.getSigType() in ("POWER", "GROUND"):
        supplies[mterm.getName()] = (mterm.getSigType(), shapes)
    else:
        signals[mterm.getName()] = shapes
if not signals:
    fail(f"{name} has no signal pins")
bare = sorted(pin for pin, shapes in signals.items() if not shapes)
if bare:
    fail(f"{len(bare)} signal pins of {name} have no shape: {', '.join(bare[:10])}")
obstructed = sorted({box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()})
if not obstructed:
    fail(f"{name} has no obstructions")
for kind in ("POWER", "GROUND"):
    if not any(sig == kind and shapes for sig, shapes in supplies.values()):
        fail(f"{name} has no {kind.lower()} pin with a shape")

# TWO INSTANCES
# The second instance is placed at the first one's width, so the two outlines share an edge.
chip = odb.dbChip.create(database, database.getTech())
block = odb.dbBlock.create(chip, "abutment")
width, height = master.getWidth(), master.getHeight()
block.setDieArea(odb.Rect(0, 0, 2 * width, height))
instances = {}
for side, x in (("west", 0), ("east", width)):
    instance = odb.dbInst.create(block, master, side)
    instance.setOrient("R0")
    instance.setLocation(x, 0)
    instance.setPlacementStatus("PLACED")
    instances[side] = instance
seam = width


def placed_shapes(side, pin):
    iterm = instances[side].findITerm(pin)
    return [(layer.getName(), rect) for layer, rect in iterm.getGeometries()]


def at_seam(side, pin):
    edge = (lambda rect: rect.xMax() == seam) if side == "west" else (lambda rect: rect.xMin() == seam)
    return [(layer, rect) for layer, rect in placed_shapes(side, pin) if edge(rect)]


def describe(shapes):
    return ", ".join(f"{layer} y {um(rect.yMin()):.3f} to {um(rect.yMax()):.3f}" for layer, rect in shapes) or "nothing"


# SEAM
# Each pin at the seam must meet its partner in layer and extent, and touch no other pin.
east_pattern, west_pattern = PARTNERS[name]
sides = {"east": {}, "west": {}}
for pin in signals:
    for edge, pattern in (("east", east_pattern), ("west", west_pattern)):
        if match := re.fullmatch(pattern, pin):
            sides[edge][match.groups()] = pin
for key in sorted(set(sides["east"]) ^ set(sides["west"])):
    lone = sides["east"].get(key) or sides["west"].get(key)
    faults.append(f"{lone} has no partner on the opposite edge")

directions = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()}
partner = {}
pairs = {}
for key in sorted(set(sides["east"]) & set(sides["west"])):
    east_pin, west_pin = sides["east"][key], sides["west"][key]
    partner[east_pin] = west_pin
    if {directions[east_pin], directions[west_pin]} != {"INPUT", "OUTPUT"}:
        faults.append(f"{east_pin} ({directions[east_pin]}) and {west_pin} ({directions[west_pin]}) are no output and input")
    leaving, entering = at_seam("west", east_pin), at_seam("east", west_pin)
    if not leaving or not entering:
        faults.append(f"{east_pin if not leaving else west_pin} does not reach its edge")
        continue
    for own, facing, own_pin, facing_pin in ((leaving, entering, east_pin, west_pin), (entering, leaving, west_pin, east_pin)):
        for layer, rect in own:
            if not any(layer == facing_layer and rect.yMin() == facing_rect.yMin() and rect.yMax() == facing_rect.yMax()
                       for facing_layer, facing_rect in facing):
                faults.append(f"{own_pin} at {layer} y {um(rect.yMin()):.3f} to {um(rect.yMax()):.3f} faces "
                              f"{facing_pin} at {describe(facing)}")
    pairs.setdefault(leaving[0][0], set()).add(east_pin)

seam_shapes = {side: [(pin, layer, rect) for pin in signals for layer, rect in at_seam(side, pin)]
               for side in ("west", "east")}
for west_pin, west_layer, west_rect in seam_shapes["west"]:
    for east_pin, east_layer, east_rect in seam_shapes["east"]:
        if west_layer != east_layer or partner.get(west_pin) == east_pin:
            continue
        if west_rect.yMin() <= east_rect.yMax() and east_rect.yMin() <= west_rect.yMax():
            faults.append(f"{west_pin} touches {east_pin} on {west_layer} at the seam")

# REPORT
supply_text = ", ".join(f"{pin} ({sig.lower()}, {'/'.join(sorted({layer for layer, _ in shapes}))}, "
                        f"{len(shapes)} shapes)" for pin, (sig, shapes) in sorted(supplies.items()))
print(f"abstract_abutment: {name} {um(width):.3f} x {um(height):.3f} um, {len(signals)} signal pins, "
      f"obstructions on {len(obstructed)} layers, supplies {supply_text}")
print(f"abstract_abutment: {sum(len(pins) for pins in pairs.values())} pairs at the seam x = {um(seam):.3f} um ("
      + ", ".join(f"{len(pins)} on {layer}" for layer, pins in sorted(pairs.items())) + ")")
if not pairs:
    faults.append("no pin pairs at the seam")
if faults:
    print(f"abstract_abutment: {len(faults)} faults")
    for fault in faults[:20]:
        print(f"  {fault}")
    fail(f"{name} does not abut")
print(f"abstract_abutment: {name} PASS")
