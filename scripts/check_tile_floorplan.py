#!/usr/bin/env python3
# Tile floorplan check

import argparse
import re
import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.01
TOP_LAYER = "M6"
SCAN_CHAINS = 4
CLOCK_TOLERANCE = 0.1
EDGE_TOLERANCE = 0.01
SOUTH = ("tile_id", "code_in", "dither_out")
NORTH = ("sample_out", "clk_core", "rst_n", "scan_en", "test_mode")
WEST = ("dn_in", "up_out", "strobe_in", "scan_in")
TWINS = {"dn_in": "dn_out", "up_out": "up_in", "strobe_in": "strobe_out", "scan_in": "scan_out"}
EDGE_LAYERS = {"south": {"M5"}, "north": {"M5"}, "west": {"M4", "M6"}, "east": {"M4", "M6"}}
SCAN_LAYER = "M4"

failures = []
checked = 0


def check(ok, rule, message):
    global checked
    checked += 1
    if not ok:
        failures.append(rule)
        print(f"FAIL {rule}: {message}")
    return ok


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return match.group(0) if match else ""


def pin_shapes(bterm, scale):
    return [(box.getTechLayer().getName(), microns(box, scale)) for bpin in bterm.getBPins()
            for box in bpin.getBoxes()]


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if abs(y0 - die[1]) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(y1 - die[3]) <= EDGE_TOLERANCE:
        sides.append("north")
    if abs(x0 - die[0]) <= EDGE_TOLERANCE:
        sides.append("west")
    if abs(x1 - die[2]) <= EDGE_TOLERANCE:
        sides.append("east")
    return sides[0] if len(sides) == 1 else None


def is_repeater(inst):
    master = inst.getMaster().getName()
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return master.startswith(("BUF", "INV", "HB")) and len(inputs) == 1 and len(outputs) == 1


def next_scan_element(net, port):
    """Scan inputs and the chain's output port that a net reaches through repeaters."""
    found = []
    inversions = 0
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() == port:
                found.append(("port", bterm))
                inversions = inverted
            elif bterm.getName().startswith("scan_out"):
                found.append(("other port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
                inversions = inverted
            elif is_repeater(inst):
                step = 1 if inst.getMaster().getName().startswith("INV") else 0
                pending.extend((term.getNet(), inverted + step) for term in inst.getITerms()
                               if term.isOutputSignal())
    return found, inversions


def trace_chain(block, index, limit):
    port = f"scan_out[{index}]"
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or block.findBTerm(port) is None:
        return [], 0, f"scan_in[{index}] or {port} is missing"
    net = start.getNet()
    flops = []
    inversions = 0
    while len(flops) <= limit:
        found, step_inversions = next_scan_element(net, port)
        if len(found) != 1:
            names = [element.getName() for _, element in found[:3]]
            return flops, inversions, (f"net {net.getName() if net else None} after {len(flops)} flops "
                                       f"reaches {len(found)} scan elements {names}")
        kind, element = found[0]
        inversions += step_inversions
        if kind == "port":
            return flops, inversions, None
        if kind != "flop":
            return flops, inversions, f"reaches {element.getName()} instead of {port}"
        flops.append(element)
        inversions += 1
        net = element.findITerm("QN").getNet()
    return flops, inversions, "does not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    # Routing layer in the settings
    settings = read_settings(args.config)
    print(f"Settings: {args.config}")
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, "layers",
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, must be {TOP_LAYER}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), scale)
    core = microns(block.getCoreArea(), scale)
    print(f"Database: {args.odb}")
    print(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core[2] - core[0]:.3f} x "
          f"{core[3] - core[1]:.3f} um")

    # Every instance placed
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, "placement", f"{len(unplaced)} unplaced instances, first {unplaced[:3]}")

    # Utilization of the core, taps included
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale ** 2
                    for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE"))
    utilization = cell_area / core_area
    print(f"Utilization: {cell_area:.1f} um2 of cells in {core_area:.1f} um2 of core ({100 * utilization:.2f}%)")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
          f"{100 * utilization:.2f}% is outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # Pin edges and layers
    tech = db.getTech()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    sides = {}
    layers = {}
    boxes = {}
    misses = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = pin_shapes(bterm, scale)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers = {layer for layer, _ in shapes}
            check(supply_layers == {TOP_LAYER}, "layers", f"{name} pins on {sorted(supply_layers)}, must be {TOP_LAYER}")
            continue
        if len(shapes) != 1:
            misses.append(f"{name} has {len(shapes)} pin shapes")
            continue
        layer, box = shapes[0]
        side = edge_of(box, die)
        sides[name], layers[name], boxes[name] = side, layer, box
        base = base_name(name)
        if base in SOUTH:
            wanted = "south"
        elif base in NORTH:
            wanted = "north"
        elif base in WEST:
            wanted = "west"
        elif base in TWINS.values():
            wanted = "east"
        else:
            misses.append(f"{name} has no pin rule")
            continue
        if side != wanted:
            misses.append(f"{name} on the {side} edge, must be {wanted}")
        elif layer not in EDGE_LAYERS[wanted]:
            misses.append(f"{name} on {layer}, must be on {'/'.join(sorted(EDGE_LAYERS[wanted]))}")
        elif base in ("scan_in", "scan_out") and layer != SCAN_LAYER:
            misses.append(f"{name} on {layer}, must be on {SCAN_LAYER}")
        if tech.findLayer(layer).getRoutingLevel() > top_level:
            misses.append(f"{name} on {layer}, above {TOP_LAYER}")
    check(not misses, "pins", f"{len(misses)} misses, first {misses[:4]}")
    print(f"Pins: {len(boxes)} signal pins, {len(misses)} misses")

    # East twins at the offset and on the layer of their west pins
    twin_misses = []
    twins = 0
    for name in boxes:
        base = base_name(name)
        if base not in TWINS:
            continue
        east = TWINS[base] + bit_of(name)
        if east not in boxes:
            twin_misses.append(f"{name} has no twin {east}")
            continue
        twins += 1
        if boxes[name][1] != boxes[east][1] or boxes[name][3] != boxes[east][3] or layers[name] != layers[east]:
            twin_misses.append(f"{east} at y {boxes[east][1]:.3f} on {layers[east]}, "
                               f"{name} at y {boxes[name][1]:.3f} on {layers[name]}")
    check(twins > 0 and not twin_misses, "twins", f"{len(twin_misses)} of {twins} twins apart, first {twin_misses[:3]}")
    print(f"Twins: {twins} west/east pairs, {len(twin_misses)} apart")

    # Clock pin at the centre of the north edge
    clock = boxes.get("clk_core")
    if check(clock is not None, "clock", "clk_core has no pin"):
        offset = (clock[0] + clock[2]) / 2 - (die[0] + die[2]) / 2
        print(f"Clock pin: {offset:+.3f} um from the centre of the {sides['clk_core']} edge")
        check(sides["clk_core"] == "north" and abs(offset) <= CLOCK_TOLERANCE, "clock",
              f"clk_core on the {sides['clk_core']} edge, {offset:+.3f} um from its centre")

    # Nothing above the top routing layer
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shape = odb.dbShape()
            shapes.begin(wire)
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    high.add(net.getName())
    check(not high, "layers", f"wires above {TOP_LAYER} on {sorted(high)[:4]}")

    # Scan chains from scan_in[i] to scan_out[i], every scan flop once
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDF", "ICG"))]
    check(not plain_flops, "scan", f"{len(plain_flops)} flops without scan, first {plain_flops[:3]}")
    on_chains = []
    complete = 0
    for index in range(SCAN_CHAINS):
        flops, inversions, problem = trace_chain(block, index, len(scan_flops))
        on_chains.extend(inst.getName() for inst in flops)
        if check(problem is None, "scan", f"chain {index} {problem}"):
            complete += 1
            print(f"Scan chain {index}: {len(flops)} flops, {inversions} inversions")
    check(complete == SCAN_CHAINS, "scan", f"{complete} of {SCAN_CHAINS} chains complete")
    check(len(on_chains) == len(set(on_chains)), "scan", "a flop is on two chains")
    missing = scan_flops - set(on_chains)
    check(not missing, "scan", f"{len(missing)} scan flops on no chain, first {sorted(missing)[:3]}")
    print(f"Scan flops: {len(scan_flops)}, {len(set(on_chains))} on the chains")

    return finish()


def finish():
    print(f"{checked} checks, {len(failures)} failed")
    print("TILE FLOORPLAN PASS" if not failures else "TILE FLOORPLAN FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check: could not run ({error!r})")
        print("TILE FLOORPLAN FAIL")
        status = 1
    sys.exit(status)
