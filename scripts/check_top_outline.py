# ==============================================================================
# check_top_outline.py    Outline, slots and pin edges of the top
# ==============================================================================
#
# Run with OpenROAD's Python:
#   openroad -python -exit scripts/check_top_outline.py [--odb FILE]

import argparse
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
MAX_CHANNEL_UM = 12.0
MAX_SIGNAL_LAYER = "M7"
NORTH_ORIENTS = ("R0", "R0", "MY", "MY")
SOUTH_ORIENTS = ("MX", "MX", "R180", "R180")
PIN_EDGES = {
    "ingest_": "west",
    "query_": "north",
    "group_": "east",
    "clk": "south",
    "rst_n": "south",
    "scan_": "south",
}
# Chains 0 to 15 belong to the north partitions and leave at the north edge
NORTH_CHAINS = 16

results = []


def report(name, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {figure}")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(die, dbu):
    width = die.dx() / dbu
    height = die.dy() / dbu
    aspect = width / height
    passed = abs(aspect - ASPECT) <= ASPECT_TOLERANCE
    report("outline", passed, f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1 (about {ASPECT}:1)")


def rows_of(banks, die):
    middle = (die.yMin() + die.yMax()) / 2
    north = sorted((inst for inst in banks if inst.getBBox().yMin() > middle), key=lambda inst: inst.getBBox().xMin())
    south = sorted((inst for inst in banks if inst.getBBox().yMin() <= middle), key=lambda inst: inst.getBBox().xMin())
    return north, south


def check_slots(banks, die, dbu):
    north, south = rows_of(banks, die)
    faults = []
    if len(banks) != 8 or len(north) != 4 or len(south) != 4:
        faults.append(f"{len(north)} partitions north and {len(south)} south, planned 4 and 4")
    for row, orients in ((north, NORTH_ORIENTS), (south, SOUTH_ORIENTS)):
        for inst, orient in zip(row, orients):
            if inst.getOrient() != orient:
                faults.append(f"{inst.getName()} {inst.getOrient()} (planned {orient})")
    names = ", ".join(f"{inst.getName()} {inst.getOrient()}" for inst in north + south)
    report("partition slots", not faults, "; ".join(faults) if faults else names)
    return north, south


def check_channels(north, south, dbu):
    widest = 0.0
    faults = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            widest = max(widest, gap)
            if gap < 0:
                faults.append(f"{left.getName()} overlaps {right.getName()}")
    passed = not faults and widest <= MAX_CHANNEL_UM
    report("channels", passed, "; ".join(faults) if faults else f"widest {widest:.3f} um (at most {MAX_CHANNEL_UM})")
    if north and south:
        spine = (min(inst.getBBox().yMin() for inst in north) - max(inst.getBBox().yMax() for inst in south)) / dbu
        report("spine", spine > 0, f"{spine:.3f} um between the rows")


def edge_of(box, die):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def check_pins(block, die):
    wrong = []
    counted = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        planned = next((edge for prefix, edge in PIN_EDGES.items() if name.startswith(prefix)), None)
        chain = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if chain and int(chain.group(2)) < NORTH_CHAINS:
            planned = "north"
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if planned is None or not boxes:
            wrong.append(f"{name} {'unplanned' if planned is None else 'unplaced'}")
            continue
        counted += 1
        edge = edge_of(boxes[0], die)
        if edge != planned:
            wrong.append(f"{name} on the {edge} edge (planned {planned})")
    figure = f"{counted} signal pins on their planned edges"
    if wrong:
        figure = f"{len(wrong)} wrong, first {wrong[0]}"
    report("pin edges", not wrong, figure)


def check_layers(block, tech):
    limit = tech.findLayer(MAX_SIGNAL_LAYER).getRoutingLevel()
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                above += 1
                break
    report("signal layers", above == 0, f"{above} signal nets above {MAX_SIGNAL_LAYER}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/pge_top/6_final.odb")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == "pge_bank"]

print(args.odb)
check_outline(die, dbu)
north, south = check_slots(banks, die, dbu)
check_channels(north, south, dbu)
check_pins(block, die)
check_layers(block, tech)

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
