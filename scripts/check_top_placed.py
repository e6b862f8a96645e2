#!/usr/bin/env python3
# Placed top check: tile pin twins, channels and tile utilization

import argparse
import re
import sys

# The odb module comes with OpenROAD: run this under 'openroad -python -exit -no_splash'.
import odb

CHANNEL_MAX = 10.0
UTILIZATION = 0.60
UTILIZATION_TOLERANCE = 0.01
SIZE_TOLERANCE = 0.001
CHAIN_LENGTH = 8

# Links from a tile to the next one down its chain: (pin of the tile, pin of the next tile)
LINKS = [("dn_out", "dn_in", 32), ("up_in", "up_out", 17), ("strobe_out", "strobe_in", 1), ("scan_out", "scan_in", 4)]

failures = []
checked = 0


def check(ok, rule, message):
    global checked
    checked += 1
    if not ok:
        failures.append(rule)
        print(f"FAIL {rule}: {message}")
    return ok


def microns(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def pin_names(base, width):
    return [base] if width == 1 else [f"{base}[{bit}]" for bit in range(width)]


def core_utilization(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    core = microns(block.getCoreArea(), scale)
    die = microns(block.getDieArea(), scale)
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / scale ** 2
               for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE"))
    return area / ((core[2] - core[0]) * (core[3] - core[1])), die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True,
                        help="placed top, or its CI floorplan: the tiles are fixed from the floorplan on")
    parser.add_argument("--tile-odb", required=True, help="placed tile whose abstract the top uses")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    print(f"Database: {args.odb}")

    tiles = {}
    for inst in block.getInsts():
        match = re.search(r"u_tile_([ab])([0-7])$", inst.getName())
        if inst.getMaster().getName() == "dbc_tile" and match:
            tiles[(match.group(1), int(match.group(2)))] = inst
    if not check(len(tiles) == 16, "tiles", f"{len(tiles)} named tiles, expected 16"):
        return finish()

    # Tile utilization, and the abstract's size against the placed tile
    utilization, tile_die = core_utilization(args.tile_odb)
    master = next(iter(tiles.values())).getMaster()
    width, height = master.getWidth() / scale, master.getHeight() / scale
    print(f"Tile: {width:.3f} x {height:.3f} um in the top, {100 * utilization:.2f}% utilization in {args.tile_odb}")
    check(abs(width - (tile_die[2] - tile_die[0])) <= SIZE_TOLERANCE
          and abs(height - (tile_die[3] - tile_die[1])) <= SIZE_TOLERANCE, "tiles",
          f"the top's tile is {width:.3f} x {height:.3f} um, the placed tile "
          f"{tile_die[2] - tile_die[0]:.3f} x {tile_die[3] - tile_die[1]:.3f} um")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
          f"tile at {100 * utilization:.2f}%, outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

    # Pin twins: each link's two pins at one offset in their tiles, and level when the tiles share a row
    links = 0
    misses = []
    for channel in "ab":
        for position in range(CHAIN_LENGTH - 1):
            first, second = tiles[(channel, position)], tiles[(channel, position + 1)]
            first_tile = microns(first.getBBox(), scale)
            second_tile = microns(second.getBBox(), scale)
            same_row = min(first_tile[3], second_tile[3]) - max(first_tile[1], second_tile[1]) > height / 2
            for first_base, second_base, width_bits in LINKS:
                for first_pin, second_pin in zip(pin_names(first_base, width_bits), pin_names(second_base, width_bits)):
                    links += 1
                    first_term = first.findITerm(first_pin)
                    second_term = second.findITerm(second_pin)
                    if first_term is None or second_term is None:
                        misses.append(f"{first.getName()}/{first_pin} or {second.getName()}/{second_pin} missing")
                        continue
                    first_local = first_term.getMTerm().getBBox()
                    second_local = second_term.getMTerm().getBBox()
                    first_box = microns(first_term.getBBox(), scale)
                    second_box = microns(second_term.getBBox(), scale)
                    if first_local.yMin() != second_local.yMin():
                        misses.append(f"{first.getName()}/{first_pin} at offset {first_local.yMin() / scale:.3f}, "
                                      f"{second.getName()}/{second_pin} at {second_local.yMin() / scale:.3f}")
                    elif same_row and (first_box[1] != second_box[1] or first_box[3] != second_box[3]):
                        misses.append(f"{first.getName()}/{first_pin} at y {first_box[1]:.3f}, "
                                      f"{second.getName()}/{second_pin} at y {second_box[1]:.3f}")
    check(not misses, "twins", f"{len(misses)} of {links} links apart, first {misses[:3]}")
    print(f"Twins: {links} links between neighbouring tiles, {len(misses)} apart")

    # Channels between neighbouring tiles
    boxes = {key: microns(inst.getBBox(), scale) for key, inst in tiles.items()}
    channels = []
    for key, box in boxes.items():
        east = [other[0] - box[2] for other in boxes.values()
                if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]]
        north = [other[1] - box[3] for other in boxes.values()
                 if other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]]
        if east:
            channels.append((min(east), f"east of {tiles[key].getName()}"))
        if north:
            channels.append((min(north), f"north of {tiles[key].getName()}"))
    wide = [f"{where} {gap:.3f} um" for gap, where in channels if gap > CHANNEL_MAX + 1e-6]
    check(bool(channels), "channels", "no channel between tiles found")
    check(not wide, "channels", f"{len(wide)} channels wider than {CHANNEL_MAX} um, first {wide[:4]}")
    if channels:
        gaps = [gap for gap, _ in channels]
        print(f"Channels: {len(channels)}, {min(gaps):.3f} to {max(gaps):.3f} um")

    return finish()


def finish():
    print(f"{checked} checks, {len(failures)} failed")
    print("TOP PLACED PASS" if not failures else "TOP PLACED FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check: could not run ({error!r})")
        print("TOP PLACED FAIL")
        status = 1
    sys.exit(status)
