import argparse
import sys
from pathlib import Path


sys.path.insert(0, str(Path(__file__).parent))
from level_database import open_block  # noqa: E402
from check_floorplan import TARGETS, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=TARGETS, required=True)
parser.add_argument("--settings", help="the flow's settings; default flow/LEVEL/settings.tcl")
parser.add_argument("database")
arguments = parser.parse_args()


def fail(text):
    print(f"utilization: {arguments.level} FAIL {text}")
    sys.stdout.flush()
    sys.exit(1)


block = open_block(arguments.database, fail)
dbu = block.getDbUnitsPerMicron()
settings = read_settings(arguments.settings or f"flow/{arguments.level}/settings.tcl")


def area_um2(boxes):
    """Area of the union of boxes (x0, y0, x1, y1) in database units."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and right <= box[2])
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += (right - left) * covered
    return total / dbu / dbu


# MACROS WITH HALOS
# A halo stored with the instance wins over the flow's setting, and every box is clipped to
# the core so that a halo over the core edge takes nothing.
core = block.getCoreArea()
default_halo = round(float(settings.get("macro_halo", 0)) * dbu)
keepouts = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    halo = inst.getHalo()
    left, bottom, right, top = ((halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) if halo
                                else (default_halo,) * 4)
    keepouts.append((max(box.xMin() - left, core.xMin()), max(box.yMin() - bottom, core.yMin()),
                     min(box.xMax() + right, core.xMax()), min(box.yMax() + top, core.yMax())))
core_area = core.dx() * core.dy() / dbu / dbu
free_area = core_area - area_um2(keepouts)

# CELLS
# Taps are placed cells and count; fillers and decaps only fill what is left.
cell_area = 0.0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    cell_area += master.getWidth() * master.getHeight() / dbu / dbu
if unplaced:
    fail(f"{unplaced} standard cells are not placed")
if free_area <= 0 or cell_area == 0:
    fail(f"no standard-cell area to measure: core {core_area:.1f} um2, outside macros {free_area:.1f} um2")

utilization = cell_area / free_area
print(f"utilization: {arguments.level}, standard cells (taps in, fillers out) {cell_area:.1f} um2, "
      f"core {core_area:.1f} um2, {len(keepouts)} macros with halos {core_area - free_area:.1f} um2")

# TARGET
# The routed tile is held within a point of its target. The floorplan check allows a wider
# window, for the stages before repair.
routed_window = 0.01
target = TARGETS[arguments.level]
if target["utilization"] is None:
    print(f"utilization: {arguments.level} {100 * utilization:.1f}% of the core outside macros (no target)")
    sys.stdout.flush()
else:
    low = target["utilization"] - routed_window
    high = target["utilization"] + routed_window
    inside = low <= utilization <= high
    print(f"utilization: {arguments.level} {'PASS' if inside else 'FAIL'} {100 * utilization:.1f}% of the core outside macros, "
          f"target {100 * target['utilization']:.0f}%, {100 * low:.0f} to {100 * high:.0f}% allowed when routed")
    sys.stdout.flush()
    # openroad -python turns any SystemExit into a failure, so only a miss raises one.
    if not inside:
        sys.exit(1)
