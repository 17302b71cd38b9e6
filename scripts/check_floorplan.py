# ==============================================================================
# check_floorplan.py    Floorplan checks on a placed or routed bank
# ==============================================================================
#
# Run with OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py [--odb FILE] [--flow FILE]

import argparse
import re
import sys

import odb

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
MAX_ASPECT = 1.5
# Cell area added by the clock tree, repair and SRAM hold buffers between
# placement and routing: 9.2% with the scan chains ordered along the clock
# tree (Run Record: Scan Hold Buffers)
ROUTING_GROWTH = 0.09
KEEP_OUT_UM = 2.0
SIGNAL_LAYERS = ("M5", "M3")
SUPPLY_LAYER = "M6"
MAX_ROUTING_LAYER = "M6"
CHAINS = 4
CHAIN_LIMIT = 2500
MACRO_ORIENTS = {
    "points_0": "MY",
    "points_1": "R0",
    "points_2": "MY",
    "points_3": "R0",
    "bucket": "R0",
}
WEST_GROUPS = [
    ("load", "load_"),
    ("query", "lane_query_"),
    ("row", "lane_row_"),
    ("clock", "clk"),
    ("reset", "rst_n"),
    ("scan", "scan_"),
]
EAST_PREFIXES = ("lane_req_", "lane_rsp_", "bank_req_", "bank_rsp_")

results = []


def report(name, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}")


def area_um2(width, height, dbu):
    return width * height / dbu / dbu


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_aspect(block, dbu):
    die = block.getDieArea()
    width = die.dx() / dbu
    height = die.dy() / dbu
    aspect = max(width, height) / min(width, height)
    report("aspect", aspect <= MAX_ASPECT, f"{width:.3f} x {height:.3f} um, {aspect:.2f}:1 (at most {MAX_ASPECT})")


def check_utilization(block, dbu, routed):
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = area_um2(master.getWidth(), master.getHeight(), dbu)
        if master.isBlock():
            macros += area
        elif master.getName().startswith("TAPCELL"):
            taps += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    core = block.getCoreArea()
    core_area = area_um2(core.dx(), core.dy(), dbu)
    now = 100.0 * (cells + taps + macros) / core_area
    growth = 0.0 if routed else ROUTING_GROWTH
    routed_pct = 100.0 * (cells * (1 + growth) + taps + macros) / core_area
    passed = abs(routed_pct - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    stage = "routed" if routed else f"placed {now:.1f}%, routed estimate"
    report("utilization", passed,
           f"{stage} {routed_pct:.1f}% of {core_area:.0f} um2 "
           f"(target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f}), "
           f"cells {cells:.0f} um2, taps {taps:.0f}, macros {macros:.0f}")


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"u_(points_[0-3]|bucket)/", inst.getName())
        if match:
            macros[match.group(1)] = inst
    return macros


def check_keep_out(block, dbu, macros):
    margin = int(KEEP_OUT_UM * dbu) - 1
    worst = None
    intruders = 0
    boxes = [inst.getBBox() for inst in macros.values()]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in boxes:
            gap_x = max(macro.xMin() - box.xMax(), box.xMin() - macro.xMax())
            gap_y = max(macro.yMin() - box.yMax(), box.yMin() - macro.yMax())
            gap = max(gap_x, gap_y)
            if gap < margin:
                intruders += 1
                if worst is None or gap < worst[0]:
                    worst = (gap, inst.getName())
    figure = f"no cell within {KEEP_OUT_UM} um of a macro"
    if worst:
        figure = f"{intruders} cells within {KEEP_OUT_UM} um, closest {worst[1]} at {worst[0] / dbu:.3f} um"
    report("macro keep-out", intruders == 0, figure)


def check_macros(block, dbu, macros):
    core = block.getCoreArea()
    wrong = []
    for role, orient in MACRO_ORIENTS.items():
        inst = macros.get(role)
        if inst is None:
            wrong.append(f"{role} missing")
            continue
        box = inst.getBBox()
        if inst.getOrient() != orient:
            wrong.append(f"{role} {inst.getOrient()} (planned {orient})")
        if core.yMax() - box.yMax() > 0.3 * dbu:
            wrong.append(f"{role} {(core.yMax() - box.yMax()) / dbu:.2f} um below the north edge")
        if box.yMax() - box.yMin() < box.xMax() - box.xMin():
            wrong.append(f"{role} not upright")
    placed = ", ".join(f"{role} {inst.getOrient()}" for role, inst in sorted(macros.items()))
    report("macro orientation", not wrong, "; ".join(wrong) if wrong else placed)


def check_macro_legality(block, tech, dbu, macros):
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    faults = []
    boxes = []
    for role, inst in sorted(macros.items()):
        box = inst.getBBox()
        if not inst.isPlaced():
            faults.append(f"{role} not placed")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            faults.append(f"{role} outside the core")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{role} off the {grid / dbu:.3f} um grid")
        for other, other_box in boxes:
            if (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                    and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
                faults.append(f"{role} overlaps {other}")
        boxes.append((role, box))
    report("macro legality", not faults,
           "; ".join(faults) if faults else f"{len(macros)} macros inside the core, on grid, apart")


def check_supplies(block):
    unconnected = []
    checked = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            checked += 1
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    figure = f"{checked} supply pins on nets of their kind"
    if unconnected:
        figure = f"{len(unconnected)} of {checked} supply pins unconnected, first {unconnected[0]}"
    report("supply connections", not unconnected, figure)


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def check_pins(block, dbu):
    die = block.getDieArea()
    misplaced = []
    signal = 0
    supply_layers = set()
    centres = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = list(pin_boxes(bterm))
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers.update(box.getTechLayer().getName() for box in boxes)
            continue
        signal += 1
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        for box in boxes:
            layer = box.getTechLayer().getName()
            if box.yMin() != die.yMin() or layer not in SIGNAL_LAYERS:
                misplaced.append(f"{name} on {layer} at y {box.yMin() / dbu:.3f}")
        centres[name] = (boxes[0].xMin() + boxes[0].xMax()) / 2 / dbu
    report("signal pins", not misplaced,
           f"{len(misplaced)} of {signal} off the south edge or off {'/'.join(SIGNAL_LAYERS)}"
           + (f", first {misplaced[0]}" if misplaced else ""))
    report("supply pins", supply_layers == {SUPPLY_LAYER},
           f"VDD and VSS on {', '.join(sorted(supply_layers)) or 'nothing'}")

    spans = []
    for label, prefix in WEST_GROUPS:
        xs = [x for name, x in centres.items() if name.startswith(prefix) or name == prefix]
        spans.append((label, min(xs), max(xs)) if xs else (label, None, None))
    middle = (die.xMin() + die.xMax()) / 2 / dbu
    east = [x for name, x in centres.items() if name.startswith(EAST_PREFIXES)]
    faults = [label for label, low, high in spans if low is None]
    for (label, _, high), (after, low, _) in zip(spans, spans[1:]):
        if high is not None and low is not None and high >= low:
            faults.append(f"{label} overlaps {after}")
    if spans[-1][2] is not None and spans[-1][2] >= middle:
        faults.append("west groups reach the east half")
    if not east or min(east) <= middle:
        faults.append("crossbar group not in the east half")
    report("pin order", not faults,
           "; ".join(faults) if faults else
           "load, query, row, clock, reset, scan west; crossbar east of "
           f"{middle:.1f} um")


def top_wire_level(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            top = max(top, decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())
        opcode = decoder.next()
    return top


def check_routing_layer(block, tech, flow_file):
    layer = tech.findRoutingLayer(block.getMaxRoutingLayer())
    database = layer.getName() if layer else "unset"
    setting = "missing"
    with open(flow_file) as handle:
        match = re.search(r"set_routing_layers\s+-signal\s+M\d+-(M\d+)", handle.read())
        if match:
            setting = match.group(1)
    above = 0
    limit = tech.findLayer(MAX_ROUTING_LAYER).getRoutingLevel()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        if top_wire_level(wire) > limit:
            above += 1
    passed = database == MAX_ROUTING_LAYER and setting == MAX_ROUTING_LAYER and above == 0
    report("max routing layer", passed,
           f"database {database}, flow setting {setting}, wires above {above}")


def next_link(net, scan_out):
    """The flop whose SI the net reaches through buffers, "end" at the port."""
    queue = [net]
    visited = set()
    while queue:
        net = queue.pop(0)
        if net.getName() in visited or len(visited) > 64:
            continue
        visited.add(net.getName())
        if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
            return "end"
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        step = [iterm.getInst() for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if len(step) > 1:
            return "forks"
        if step:
            return step[0]
        for iterm in loads:
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
    return "ends"


def check_scan(block):
    scan = plain = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDFH"):
            scan += 1
        elif name.startswith("DFF"):
            plain += 1
    report("scan flops", scan > 0 and plain == 0, f"{scan} scan flops, {plain} plain flops")

    lengths = []
    faults = []
    covered = 0
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        seen = set()
        while net is not None:
            found = next_link(net, f"scan_out[{chain}]")
            if found == "end":
                break
            if not isinstance(found, odb.dbInst):
                faults.append(f"chain {chain} {found} after {length} flops at {net.getName()}")
                break
            if found.getName() in seen:
                faults.append(f"chain {chain} loops at {found.getName()}")
                break
            seen.add(found.getName())
            length += 1
            net = found.findITerm("QN").getNet()
        lengths.append(length)
        covered += length
    if covered != scan:
        faults.append(f"{scan - covered} scan flops on no chain")
    longest = max(lengths) if lengths else 0
    passed = not faults and longest <= CHAIN_LIMIT
    report("scan chains", passed,
           f"lengths {', '.join(map(str, lengths))} (limit {CHAIN_LIMIT})"
           + (f"; {'; '.join(faults)}" if faults else ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", default="build/flow/pge_bank/3_place.odb")
parser.add_argument("--flow", default="flow/scripts/bank_load.tcl")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
routed = any(net.getWire() is not None for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND"))
macros = find_macros(block)

print(f"{args.odb} ({'routed' if routed else 'placed'})")
check_aspect(block, dbu)
check_utilization(block, dbu, routed)
check_keep_out(block, dbu, macros)
check_macros(block, dbu, macros)
check_macro_legality(block, tech, dbu, macros)
check_supplies(block)
check_pins(block, dbu)
check_routing_layer(block, tech, args.flow)
check_scan(block)

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
