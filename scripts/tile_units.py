# Tile cells by unit

import argparse
import collections
import sys

import odb

UNITS = {
    "u_table1": "table1",
    "u_table2": "table2",
    "u_amp1": "amp1",
    "u_amp1_side": "amp1",
    "u_amp2": "amp2",
    "u_amp2_side": "amp2",
    "u_recombine": "recombine",
    "u_correlator": "correlator",
    "u_chain": "chain",
    "u_settings": "chain",
    "u_dither": "dither",
}
SKIPPED = ("FILLER", "TAP", "DECAP", "PHY")
MAX_NET_PINS = 24

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
print(f"tile_units.py: read {args.odb}")

# Label the named registers and the clock tree
labels = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.getName().startswith(SKIPPED) or master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    cells.append(inst)
    name = inst.getName()
    prefix = name.split(".")[0]
    if prefix in UNITS:
        labels[name] = UNITS[prefix]
    elif name.startswith(("clkbuf", "clkload")) or master.getName().startswith("ICG"):
        labels[name] = "clock"
print(f"tile_units.py: {len(cells)} cells, {len(labels)} named by unit or clock")

# Spread the labels over the logic between registers, by majority of the neighbours on small nets
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [iterm.getInst().getName() for iterm in net.getITerms()]
    if len(members) > MAX_NET_PINS:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)
for round_index in range(30):
    found = {}
    for inst in cells:
        name = inst.getName()
        if name in labels:
            continue
        votes = collections.Counter(labels[other] for other in neighbours[name]
                                    if other in labels and labels[other] != "clock")
        if votes:
            found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    labels.update(found)
    print(f"tile_units.py: round {round_index + 1}, {len(found)} more cells labelled")

# Write one outline a cell
counts = collections.Counter()
with open(args.out, "w") as handle:
    die = block.getDieArea()
    handle.write(f"die {die.xMin() / scale} {die.yMin() / scale} {die.xMax() / scale} {die.yMax() / scale}\n")
    for inst in cells:
        unit = labels.get(inst.getName(), "other")
        counts[unit] += 1
        box = inst.getBBox()
        handle.write(f"{unit} {box.xMin() / scale} {box.yMin() / scale} {box.xMax() / scale} {box.yMax() / scale}\n")
for unit, count in counts.most_common():
    print(f"tile_units.py: {unit:12s} {count:6d} cells")
if counts["other"] > len(cells) // 5:
    sys.exit(f"tile_units.py: {counts['other']} of {len(cells)} cells have no unit")
