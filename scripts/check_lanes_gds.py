#!/usr/bin/env python3
# ============================================================================
# check_lanes_gds.py
# Serial lane continuity in the sealed GDS
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

TOP = "qbox_chip"
PHY = "phy_1000bx"
BOND_PAD = "bondpad_70x70"
LANE_PORT = re.compile(r"^phy([12])_(tx|rx)([01])([pn])$")
LANES = 16

# A lane runs from its PHY pin to its bond pad over a few hundred um. A net
# that grows past this size has joined another net, so the search stops
# there and the lane fails.
LANE_REACH_UM = 1000.0
MARGIN_UM = 2.0
STEP_UM = 25.0

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
LAYER_MAP = KIT / "libs.tech" / "klayout" / "tech" / "sg13g2.map"

# ----------------------------------------------------------------------------
# Arguments and the kit's layer map
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--map", default=str(LAYER_MAP))
arguments = parser.parse_args()


def fail(message):
    print(f"MISS {message}")
    print("LANES GDS FAIL")
    sys.exit(1)


for path in (arguments.gds, arguments.map):
    if not os.path.isfile(path):
        fail(f"{path} not readable")

# The map lists the stack from Metal1 up, each cut between its two metals.
# Drawn wiring is the NET row of a metal, a cut its VIA row, and a label
# sits on the metal's NAME row.
stack = []
labels = {}
for line in open(arguments.map):
    fields = line.split()
    if len(fields) != 4 or fields[0].startswith("#"):
        continue
    name, kinds, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
    if name == "NAME" and kinds[0].endswith("/PIN"):
        labels[kinds[0].split("/")[0]] = (number, datatype)
    elif "NET" in kinds:
        stack.append(("metal", name, number, datatype))
    elif kinds == ["VIA"]:
        stack.append(("cut", name, number, datatype))

metals = [name for kind, name, _, _ in stack if kind == "metal"]
cuts = []
for index, (kind, name, _, _) in enumerate(stack):
    if kind == "cut":
        if not (0 < index < len(stack) - 1 and stack[index - 1][0] == stack[index + 1][0] == "metal"):
            fail(f"{arguments.map}: cut {name} does not lie between two metals")
        cuts.append((name, stack[index - 1][1], stack[index + 1][1]))
if not cuts or metals[0] != "Metal1" or metals[-1] != "TopMetal2":
    fail(f"{arguments.map}: no metal stack from Metal1 to TopMetal2")

# ----------------------------------------------------------------------------
# Layout, lane labels and bond pads
# ----------------------------------------------------------------------------

wanted = [(number, datatype) for _, _, number, datatype in stack] + list(labels.values())
layer_map = db.LayerMap()
for index, (number, datatype) in enumerate(wanted):
    layer_map.map(db.LayerInfo(number, datatype), index)
options = db.LoadLayoutOptions()
options.layer_map = layer_map
options.create_other_layers = False

layout = db.Layout()
layout.read(arguments.gds, options)
top = layout.cell(TOP)
phy = layout.cell(PHY)
bond_pad = layout.cell(BOND_PAD)
if top is None or phy is None or bond_pad is None:
    fail(f"{arguments.gds}: cell {TOP}, {PHY} or {BOND_PAD} missing")
layer = {name: layout.find_layer(number, datatype) for _, name, number, datatype in stack}
dbu = layout.dbu


def texts(cell, trans):
    """Yield (text, metal, point) for the labels drawn in a cell."""
    for metal, (number, datatype) in labels.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            yield shape.text_string, metal, trans * db.Point(shape.text.x, shape.text.y)


# Lane ports at the chip level
ports = {}
for text, metal, point in texts(top, db.ICplxTrans()):
    if LANE_PORT.match(text):
        ports[text] = (metal, point)
if len(ports) != LANES:
    fail(f"{len(ports)} lane port labels in {TOP}, not {LANES}")

# Lane pins of every PHY instance
phy_pins = []
for parent in phy.each_parent_inst():
    if parent.parent_cell_index() != top.cell_index():
        fail(f"{PHY} placed below {TOP}")
    instance = parent.child_inst()
    for text, metal, point in texts(phy, instance.cplx_trans):
        if re.match(r"^lane[01]_(tx|rx)[pn]$", text):
            phy_pins.append((instance.cplx_trans.disp, text, metal, point))
if len(phy_pins) != LANES:
    fail(f"{len(phy_pins)} lane pin labels in the {PHY} instances, not {LANES}")

bond_pads = [parent.child_inst().bbox() for parent in bond_pad.each_parent_inst()]

# ----------------------------------------------------------------------------
# Net of one lane
# ----------------------------------------------------------------------------


def probe(point):
    return db.Region(db.Box(point, point).enlarged(1))


def lane_net(metal, point):
    """Connected drawn shapes from a point on a metal, or None past the reach."""
    margin = round(MARGIN_UM / dbu)
    step = round(STEP_UM / dbu)
    window = db.Box(point, point).enlarged(step)
    while True:
        clip = db.Region(window)
        shapes = {}
        for name in layer:
            iterator = db.RecursiveShapeIterator(layout, top, layer[name], window, False)
            shapes[name] = (db.Region(iterator) & clip).merged()
        net = {name: db.Region() for name in layer}
        net[metal] = shapes[metal].interacting(probe(point))
        grown = True
        while grown:
            grown = False
            for cut, lower, upper in cuts:
                vias = shapes[cut].interacting(net[lower] + net[upper])
                net[cut] = vias
                for side in (lower, upper):
                    wider = shapes[side].interacting(vias + net[side])
                    if wider.count() > net[side].count():
                        net[side] = wider
                        grown = True
        extent = db.Box()
        for region in net.values():
            extent += region.bbox()
        if extent.empty():
            return net, extent
        if window.contains(extent.enlarged(margin).p1) and window.contains(extent.enlarged(margin).p2):
            return net, extent
        if max(extent.width(), extent.height()) * dbu > LANE_REACH_UM:
            return None, extent
        window = extent.enlarged(step)
        step *= 2


def on_net(net, metal, point):
    return not net[metal].interacting(probe(point)).is_empty()


# ----------------------------------------------------------------------------
# Every lane from its chip port
# ----------------------------------------------------------------------------

misses = []
failed = 0
pads_used = {}
phy_of_side = {}
print(f"{'lane':<10}  {'phy pin':<10}  {'bond pad (um)':<22}  {'extent (um)':<14}  result")
for port in sorted(ports):
    side, direction, lane, polarity = LANE_PORT.match(port).groups()
    pin_name = f"lane{lane}_{direction}{polarity}"
    metal, point = ports[port]
    net, extent = lane_net(metal, point)
    size = f"{extent.width() * dbu:.0f} x {extent.height() * dbu:.0f}"
    if net is None:
        misses.append(f"{port}: net grows past {LANE_REACH_UM:.0f} um ({size} um), joined to another net")
        print(f"{port:<10}  {pin_name:<10}  {'-':<22}  {size:<14}  FAIL")
        failed += 1
        continue

    pins = [(owner, text) for owner, text, pin_metal, pin_point in phy_pins
            if on_net(net, pin_metal, pin_point)]
    top_metal = metals[-1]
    pads = [box for box in bond_pads
            if not (net[top_metal] & db.Region(box.enlarged(-round(1.0 / dbu)))).is_empty()]
    others = [other for other in ports if other != port and on_net(net, *ports[other])]

    problems = []
    if [text for _, text in pins] != [pin_name]:
        problems.append(f"reaches PHY pins {[text for _, text in pins] or 'none'}, not {pin_name}")
    elif phy_of_side.setdefault(side, pins[0][0]) != pins[0][0]:
        problems.append(f"reaches {pin_name} of another PHY than the other phy{side} lanes")
    if len(pads) != 1:
        problems.append(f"reaches {len(pads)} bond pads, not 1")
    else:
        pads_used.setdefault((pads[0].left, pads[0].bottom), []).append(port)
    if others:
        problems.append(f"joins lane ports {', '.join(others)}")

    pad_text = "-" if len(pads) != 1 else f"({pads[0].left * dbu:.0f}, {pads[0].bottom * dbu:.0f})"
    print(f"{port:<10}  {pin_name:<10}  {pad_text:<22}  {size:<14}  {'FAIL' if problems else 'PASS'}")
    misses += [f"{port}: {problem}" for problem in problems]
    failed += bool(problems)

if len(phy_of_side) == 2 and phy_of_side["1"] == phy_of_side["2"]:
    misses.append("phy1 and phy2 lanes reach the same PHY instance")
for pad, users in pads_used.items():
    if len(users) > 1:
        misses.append(f"bond pad at ({pad[0] * dbu:.0f}, {pad[1] * dbu:.0f}) reached by {', '.join(users)}")

for miss in misses:
    print(f"MISS {miss}")
print(f"FIGURE lane_nets_failed {failed}")
if misses:
    print("LANES GDS FAIL")
    sys.exit(1)
print("LANES GDS PASS")
