# ============================================================================
# check_tm2_spacing.py
# Wide TopMetal2 line spacing (TM2.bR) on the database
# ============================================================================

# Run as: openroad -python -no_init scripts/check_tm2_spacing.py [ODB]
# The default database is the flow's final one.

import collections
import itertools
import os
import sys

import odb

LAYER = "TopMetal2"
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
TILE_UM = 200.0

results = os.environ.get("RESULTS_DIR", "build/flow/results/ihp-sg13g2/qbox_chip/base")
odb_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(results, "6_final.odb")
if not os.path.isfile(odb_file):
    print(f"MISS database {odb_file} not readable")
    print("TM2 SPACING FAIL")
    sys.stdout.flush()
    os._exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# TopMetal2 shapes with their nets
# ----------------------------------------------------------------------------

# Special wires, the TopMetal2 part of their vias, instance pins and chip
# pins. Obstructions of abstracts are not metal and are left out. A pin on no
# net is keyed by its own name, so that the pad ring's abutting rails of one
# name count as one line.
shapes = []


def add(net, owner, x0, y0, x1, y1):
    shapes.append((net, owner, x0, y0, x1, y1))


for net in block.getNets():
    name = net.getName()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for via_box in via.getBoxes():
                    layer = via_box.getTechLayer()
                    if layer is not None and layer.getName() == LAYER:
                        add(name, "via", x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())
            elif box.getTechLayer().getName() == LAYER:
                add(name, "wire", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                    add(name, "port " + bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())

# A bond-pad or analog pad pin on no net (the final databases of r10 and
# r11 left the analog supply pads' pins open) still has metal that joins
# the pad cell's pad pin. Such a pin is keyed as open; touching one net is
# its connection, touching two is a short.
OPEN_MASTERS = ("bondpad_70x70", "sg13g2_IOPadAnalog")

for inst in block.getInsts():
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if net:
            key = net.getName()
        elif inst.getMaster().getName() in OPEN_MASTERS:
            key = "open " + inst.getName() + "/" + pin
        else:
            key = "pin " + pin
        for layer, rect in iterm.getGeometries():
            if layer.getName() == LAYER:
                add(key, inst.getName() + "/" + pin, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

if not shapes:
    print(f"MISS no {LAYER} shapes in {odb_file}")
    print("TM2 SPACING FAIL")
    sys.stdout.flush()
    os._exit(1)

# ----------------------------------------------------------------------------
# Neighbours by tile
# ----------------------------------------------------------------------------

tile = int(TILE_UM * dbu)
reach = int(SPACE_UM * dbu)
tiles = collections.defaultdict(list)
for index, (_, _, x0, y0, x1, y1) in enumerate(shapes):
    for tx in range((x0 - reach) // tile, (x1 + reach) // tile + 1):
        for ty in range((y0 - reach) // tile, (y1 + reach) // tile + 1):
            tiles[(tx, ty)].append(index)

pairs = set()
for members in tiles.values():
    for a, b in itertools.combinations(members, 2):
        pairs.add((a, b) if a < b else (b, a))


# Gap between two shapes along x and y: positive apart, negative the length
# of their overlap
def gaps(a, b):
    _, _, ax0, ay0, ax1, ay1 = shapes[a]
    _, _, bx0, by0, bx1, by1 = shapes[b]
    return max(ax0, bx0) - min(ax1, bx1), max(ay0, by0) - min(ay1, by1)


# Shapes of one net that touch form one line
parent = list(range(len(shapes)))


def root(index):
    while parent[index] != index:
        parent[index] = parent[parent[index]]
        index = parent[index]
    return index


shorts = []
attached = collections.defaultdict(dict)
for a, b in pairs:
    gap_x, gap_y = gaps(a, b)
    if gap_x > 0 or gap_y > 0:
        continue
    key_a, key_b = shapes[a][0], shapes[b][0]
    if key_a == key_b:
        parent[root(a)] = root(b)
    elif key_a.startswith("open ") or key_b.startswith("open "):
        # An open pin takes the net that it touches; opens touching opens
        # join nothing
        if key_a.startswith("open ") and not key_b.startswith("open "):
            attached[key_a].setdefault(key_b, (a, b))
        elif key_b.startswith("open ") and not key_a.startswith("open "):
            attached[key_b].setdefault(key_a, (b, a))
    else:
        shorts.append((a, b))
for key, nets in attached.items():
    if len(nets) > 1:
        shorts.extend(nets.values())

# ----------------------------------------------------------------------------
# TM2.bR
# ----------------------------------------------------------------------------


def width(index):
    _, _, x0, y0, x1, y1 = shapes[index]
    return min(x1 - x0, y1 - y0) / dbu


violations = []
for a, b in pairs:
    if root(a) == root(b):
        continue
    gap_x, gap_y = gaps(a, b)
    if gap_x > 0 and gap_y < 0:
        space, run = gap_x, -gap_y
    elif gap_y > 0 and gap_x < 0:
        space, run = gap_y, -gap_x
    else:
        continue
    space /= dbu
    run /= dbu
    if space < SPACE_UM and run > RUN_UM and max(width(a), width(b)) > WIDE_UM:
        violations.append((a, b, space, run))


def describe(index):
    net, owner, x0, y0, x1, y1 = shapes[index]
    return f"{net} {owner} ({x0 / dbu:.2f} {y0 / dbu:.2f} {x1 / dbu:.2f} {y1 / dbu:.2f})"


print(f"{LAYER}: {len(shapes)} shapes, {len(set(root(i) for i in range(len(shapes))))} lines")
for a, b in shorts:
    print(f"MISS short: {describe(a)} overlaps {describe(b)}")
for a, b, space, run in sorted(violations, key=lambda item: item[2]):
    print(f"MISS TM2.bR: {space:.2f} um over {run:.1f} um between {describe(a)} and {describe(b)}")
print(f"FIGURE tm2_wide_spacing_violations {len(violations)}")
print(f"FIGURE tm2_shorts {len(shorts)}")
if violations or shorts:
    print("TM2 SPACING FAIL")
    sys.stdout.flush()
    os._exit(1)
print("TM2 SPACING PASS")
