#!/usr/bin/env python3
# Top floorplan check
#
# --stage placed (the default) judges the placed top (3_place.odb) on every rule. --stage floorplan
# judges the CI floorplan database (scripts/place_outputs.tcl: 2_floorplan.odb with its pins and the
# sample output registers placed) on every rule that a floorplan decides, and prints each rule that
# needs placement as NOT CHECKED, never as passed.

import argparse
import math
import re
import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

COLUMNS = 6
ROWS = 4
CHANNEL = 10.0
RING = 10.0
NOTCH_FIRST_COLUMN = 3
NOTCH_FIRST_ROW = 2
HUB_COLUMN = 2
HUB_ROWS = (2, 3)
CHAINS = {"a": (2, 5, 1, 1), "b": (0, 1, 3, -1)}
SCAN_CHAINS = 10
HUB_CHAINS = (8, 9)
SLOT_TOLERANCE = 0.1
DIE_TOLERANCE = 0.3
CLOCK_CORNER_DISTANCE = 3.0
EDGE_TOLERANCE = 0.5
UTILIZATION_MAX = 0.60
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYERS = {"M8", "M9"}

# Rules that only the placed top decides: (rule, what it checks, why the floorplan cannot)
PLACED_ONLY = {
    "placement": ("every instance placed", "standard cells are placed by global and detailed placement"),
    "utilization": ("standard-cell utilization of the rows",
                    "placement adds port buffers, scan flops and repair; the settings' PLACE_DENSITY is checked"),
    "scan": ("the hub's scan chains 8 and 9",
             "flow/hudson_dbc/scan.tcl stitches them after global placement (chains 0 to 7, "
             "through the tiles, are checked)"),
}

failures = []
checked = 0
skipped = []
stage = "placed"


def check(ok, rule, message):
    global checked
    checked += 1
    if not ok:
        failures.append(f"{rule}: {message}")
        print(f"FAIL {rule}: {message}")
    return ok


def not_checked(rule):
    what, why = PLACED_ONLY[rule]
    if rule in skipped:
        return
    skipped.append(rule)
    print(f"NOT CHECKED {rule}: {what}, left to the placed check (make top-check): {why}")


def pitch_x(tile_width):
    return math.floor((tile_width + CHANNEL - 0.024) / 0.048 + 1e-9) * 0.048


def pitch_y(tile_height):
    return math.floor((tile_height + CHANNEL) / 0.192 + 1e-9) * 0.192


def slot_x(column, tile_width):
    return round(round(RING / 0.048) * 0.048 + column * pitch_x(tile_width), 3)


def slot_y(row, tile_height):
    return round(round(RING / 0.192) * 0.192 + row * pitch_y(tile_height), 3)


def tile_slot(channel, position):
    first, last, first_row, direction = CHAINS[channel]
    span = last - first + 1
    segment, step = divmod(position, span)
    if segment % 2 == 1:
        direction = -direction
    row = first_row - segment
    if direction > 0:
        return first + step, row, "R0"
    return last - step, row, "MY"


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(box, area):
    x0, y0, x1, y1 = area
    return box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0


def rect(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def is_repeater(inst):
    master = inst.getMaster().getName()
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return master.startswith(("BUF", "INV", "HB")) and len(inputs) == 1 and len(outputs) == 1


def scan_loads(net, index):
    """Scan elements that a net reaches through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() == f"scan_out[{index}]":
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName() == "dbc_tile" and pin.startswith("scan_in["):
                found.append(("tile", inst.findITerm(pin.replace("scan_in", "scan_out"))))
            elif pin == "SI":
                found.append(("flop", inst.findITerm("QN")))
            elif is_repeater(inst):
                pending.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
    return found


def driving_flops(bterm):
    """Flops that drive an output port through buffers and inverters."""
    flops = []
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("DFF", "SDF")):
                flops.append(inst)
            elif is_repeater(inst):
                pending.extend(term.getNet() for term in inst.getITerms() if term.isInputSignal())
    return flops


def trace_chain(block, index):
    """Follow scan_in[index] through tiles, flops and repeaters to scan_out[index]."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length = 0
    for _ in range(100000):
        loads = scan_loads(net, index)
        if len(loads) != 1:
            return length, f"net {net.getName() if net else None} reaches {len(loads)} scan elements"
        kind, element = loads[0]
        if kind == "port":
            return length, None
        if kind == "flop":
            length += 1
        net = element.getNet()
    return length, "does not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed",
                        help="floorplan: the CI floorplan database, without the rules that need placement")
    args = parser.parse_args()
    global stage
    stage = args.stage
    print(f"Stage: {stage}")

    settings = read_settings(args.config)
    print(f"Settings: {args.config}")

    # Routing layers and density in the settings
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, "layers",
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, must be {TOP_SIGNAL_LAYER}")
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "layers",
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    density = float(settings.get("PLACE_DENSITY", "1"))
    check(density <= UTILIZATION_MAX + 0.05, "utilization", f"PLACE_DENSITY {density} above {UTILIZATION_MAX + 0.05}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    print(f"Database: {args.odb}")

    # Tile size and the slot grid derived from it
    tile_master = db.findMaster("dbc_tile")
    if not check(tile_master is not None, "tiles", "no dbc_tile master"):
        return finish()
    tile_width = tile_master.getWidth() / scale
    tile_height = tile_master.getHeight() / scale
    print(f"Tile {tile_width:.3f} x {tile_height:.3f} um")

    die = rect(block.getDieArea(), scale)
    die_width = slot_x(COLUMNS - 1, tile_width) + tile_width + RING
    die_height = slot_y(ROWS - 1, tile_height) + tile_height + RING
    check(die[0] == 0 and die[1] == 0 and abs(die[2] - die_width) <= DIE_TOLERANCE
          and abs(die[3] - die_height) <= DIE_TOLERANCE, "die",
          f"die {die} against {die_width:.3f} x {die_height:.3f} um")
    print(f"Die {die[2]:.3f} x {die[3]:.3f} um")

    notch_x = (slot_x(NOTCH_FIRST_COLUMN - 1, tile_width) + tile_width + slot_x(NOTCH_FIRST_COLUMN, tile_width)) / 2
    notch_y = (slot_y(NOTCH_FIRST_ROW - 1, tile_height) + tile_height + slot_y(NOTCH_FIRST_ROW, tile_height)) / 2
    notch = (notch_x, notch_y, die[2], die[3])
    print(f"Notch from ({notch_x:.3f}, {notch_y:.3f}) um")

    # Notch free of rows, cells, pins and wires
    rows_in = [row.getName() for row in block.getRows() if overlaps(rect(row.getBBox(), scale), notch)]
    check(not rows_in, "notch", f"{len(rows_in)} rows in the notch, first {rows_in[:3]}")
    # Before placement only the placed instances (macros, taps, output registers) have a place to judge
    insts_in = [inst.getName() for inst in block.getInsts() if (stage == "placed" or inst.isPlaced())
                and overlaps(rect(inst.getBBox(), scale), notch)]
    check(not insts_in, "notch", f"{len(insts_in)} instances in the notch, first {insts_in[:3]}")
    pins_in = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlaps(rect(box, scale), notch):
                    pins_in.append(bterm.getName())
    check(not pins_in, "notch", f"{len(pins_in)} pins in the notch, first {pins_in[:3]}")
    wires_in = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(rect(box, scale), notch):
                    wires_in.add(net.getName())
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shape = odb.dbShape()
            shapes.begin(wire)
            while shapes.next(shape):
                if overlaps((shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale),
                            notch):
                    wires_in.add(net.getName())
    check(not wires_in, "notch", f"wires of {sorted(wires_in)} in the notch")
    print(f"Notch: {len(rows_in)} rows, {len(insts_in)} {'cells' if stage == 'placed' else 'placed instances'}, "
          f"{len(pins_in)} pins, {len(wires_in)} nets")

    # Every instance placed
    if stage == "placed":
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        check(not unplaced, "placement", f"{len(unplaced)} unplaced instances, first {unplaced[:3]}")
    else:
        not_checked("placement")

    # Tiles in their slots, westbound tiles mirrored
    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "dbc_tile"]
    check(len(tiles) == 16, "tiles", f"{len(tiles)} tiles, expected 16")
    tile_spans = {}
    for inst in tiles:
        match = re.search(r"u_tile_([ab])([0-7])$", inst.getName())
        if not check(match is not None, "tiles", f"tile name {inst.getName()} names no channel and position"):
            continue
        channel, position = match.group(1), int(match.group(2))
        column, row, orient = tile_slot(channel, position)
        x, y = (value / scale for value in inst.getLocation())
        expected_x, expected_y = slot_x(column, tile_width), slot_y(row, tile_height)
        check(abs(x - expected_x) <= SLOT_TOLERANCE and abs(y - expected_y) <= SLOT_TOLERANCE, "tiles",
              f"{inst.getName()} at ({x:.3f}, {y:.3f}), slot c{column} r{row} is at ({expected_x:.3f}, {expected_y:.3f})")
        check(inst.getOrient() == orient, "orientation",
              f"{inst.getName()} is {inst.getOrient()}, must be {orient} ({'westbound' if orient == 'MY' else 'eastbound'})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), "tiles",
              f"{inst.getName()} is {inst.getPlacementStatus()}, must be fixed")
        tile_spans[8 * (channel == "b") + position] = (expected_x, expected_x + tile_width)
    print(f"Tiles: {len(tiles)} checked against the slot grid")

    # SRAMs at the foot of the hub, pins west
    hub = (slot_x(HUB_COLUMN, tile_width), slot_y(HUB_ROWS[0], tile_height),
           slot_x(HUB_COLUMN, tile_width) + tile_width, slot_y(HUB_ROWS[-1], tile_height) + tile_height)
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    check(len(srams) == 2, "srams", f"{len(srams)} SRAMs, expected 2")
    for inst in srams:
        box = rect(inst.getBBox(), scale)
        check(hub[0] <= box[0] and box[2] <= hub[2] and hub[1] <= box[1] and box[3] <= hub[3]
              and box[1] <= hub[1] + (hub[3] - hub[1]) / 4, "srams",
              f"{inst.getName()} at {box} is not in the lower part of the hub {hub}")
        check(inst.getOrient() == "R0", "srams", f"{inst.getName()} is {inst.getOrient()}, pins must face west (R0)")

    # Pin edges
    def pin_box(name):
        bterm = block.findBTerm(name)
        boxes = [rect(box, scale) for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm else []
        return boxes[0] if boxes else None

    side_misses = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(name)
        if box is None:
            side_misses.append(f"{name} unplaced")
            continue
        if name.startswith(("lane_code", "lane_dither")):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            lane = bit // 19 if name.startswith("lane_code") else bit // 2
            low, high = tile_spans.get(lane, (0, die[2]))
            if box[1] > EDGE_TOLERANCE or box[0] < low - EDGE_TOLERANCE or box[2] > high + EDGE_TOLERANCE:
                side_misses.append(f"{name} not on the south edge under its tile")
        elif name.startswith(("smp_", "jesd_sysref")):
            if box[3] < die[3] - EDGE_TOLERANCE or box[2] > notch_x:
                side_misses.append(f"{name} not on the north edge west of the notch")
        elif name.startswith(("s_axi_", "scan_", "rst_", "test_mode")):
            if box[0] > EDGE_TOLERANCE:
                side_misses.append(f"{name} not on the west edge")
        elif name in ("clk_core", "clk_reg"):
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distance = max(abs(centre[0] - notch_x), abs(centre[1] - notch_y))
            if distance > CLOCK_CORNER_DISTANCE:
                side_misses.append(f"{name} {distance:.1f} um from the notch corner")
        else:
            side_misses.append(f"{name} has no pin rule")
    check(not side_misses, "pins", f"{len(side_misses)} misses, first {side_misses[:4]}")

    # Sample output registers in the ring along the north edge
    ring_bottom = slot_y(ROWS - 1, tile_height) + tile_height
    far = []
    count = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("smp_"):
            continue
        for flop in driving_flops(bterm):
            count += 1
            x, y = (value / scale for value in flop.getLocation())
            if y < ring_bottom or x > notch_x:
                far.append(f"{flop.getName()} at ({x:.1f}, {y:.1f})")
    check(count >= 258, "outputs", f"only {count} sample output registers found")
    check(not far, "outputs", f"{len(far)} sample output registers outside the north ring, first {far[:2]}")
    print(f"Sample output registers: {count}, {len(far)} outside the north ring")

    # Signal pins and wires at most on M7, supply pins on M8 and M9
    tech = db.getTech()
    top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()
                 if box.getTechLayer().getRoutingLevel() > top_level]
    check(not high_pins, "layers", f"signal pins above {TOP_SIGNAL_LAYER}: {high_pins[:4]}")
    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} if bterm else set()
        check(bool(layers) and layers <= SUPPLY_PIN_LAYERS, "layers", f"{supply} pins on {sorted(layers)}, must be M8/M9")
        net = block.findNet(supply)
        mesh = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                if not box.isVia()} if net else set()
        check({"M7", "M8", "M9"} <= mesh, "layers", f"{supply} grid has {sorted(mesh)}, needs M7, M8 and M9")

    # Standard-cell utilization of the rows
    if stage == "placed":
        row_area = sum((row.getBBox().dx() / scale) * (row.getBBox().dy() / scale) for row in block.getRows())
        cell_area = sum((inst.getMaster().getWidth() / scale) * (inst.getMaster().getHeight() / scale)
                        for inst in block.getInsts() if inst.getMaster().getType() == "CORE"
                        or inst.getMaster().getType().startswith("CORE_"))
        utilization = cell_area / row_area if row_area else 1.0
        print(f"Utilization: {cell_area:.0f} um2 of cells in {row_area:.0f} um2 of rows ({100 * utilization:.1f}%)")
        check(utilization <= UTILIZATION_MAX, "utilization",
              f"{100 * utilization:.1f}% above {100 * UTILIZATION_MAX:.0f}%")
    else:
        not_checked("utilization")

    # Scan chains from scan_in[i] to scan_out[i]; before placement only those through the tiles
    chains = [index for index in range(SCAN_CHAINS) if stage == "placed" or index not in HUB_CHAINS]
    complete = 0
    for index in chains:
        if block.findBTerm(f"scan_in[{index}]") is None:
            check(False, "scan", f"no port scan_in[{index}]")
            continue
        length, problem = trace_chain(block, index)
        if check(problem is None, "scan", f"chain {index} {problem}"):
            complete += 1
            print(f"Scan chain {index}: {length} top flops")
    check(complete == len(chains), "scan", f"{complete} of {len(chains)} chains complete")
    if stage != "placed":
        not_checked("scan")

    return finish()


def finish():
    if stage == "placed":
        print(f"{checked} checks, {len(failures)} failed")
        print("FLOORPLAN PASS" if not failures else "FLOORPLAN FAIL")
    else:
        for rule in PLACED_ONLY:
            not_checked(rule)
        print(f"{checked} checks, {len(failures)} failed, {len(skipped)} rules not checked at the {stage} stage: "
              + ", ".join(f"{rule} ({PLACED_ONLY[rule][0]})" for rule in skipped))
        print(f"FLOORPLAN STAGE {'PASS' if not failures else 'FAIL'} "
              f"(the placed check, make top-check, judges {len(skipped)} rules more)")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check: could not run ({error!r})")
        print("FLOORPLAN FAIL" if stage == "placed" else "FLOORPLAN STAGE FAIL")
        status = 1
    sys.exit(status)
