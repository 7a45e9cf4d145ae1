#!/usr/bin/env python3
# ============================================================================
# gen_phy_gds.py
# Abstract GDS of the PHY macro from its LEF
# ============================================================================

import argparse
import pathlib
import re

import klayout.db as db

MACRO = "phy_1000bx"

# ----------------------------------------------------------------------------
# SG13G2 stream layers
# ----------------------------------------------------------------------------

LAYERS = {
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
TEXT = 25
BOUNDARY = (189, 4)

DBU = 0.001


def read_macro(path, name):
    """Return the size and the pin shapes {pin: [(layer, box)]} of one LEF macro."""
    text = re.sub(r"#.*", "", path.read_text())
    body = re.search(rf"^\s*MACRO {name}\b(.*?)^\s*END {name}\b", text, re.M | re.S)
    if body is None:
        raise SystemExit(f"{path}: no macro {name}")
    body = body[1]
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if size is None:
        raise SystemExit(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = pins.setdefault(pin[1], [])
        layer = None
        for keyword, value in re.findall(r"\b(LAYER|RECT)\s+([^;]*);", pin[2]):
            if keyword == "LAYER":
                layer = value.strip()
                continue
            if layer not in LAYERS:
                raise SystemExit(f"{path}: pin {pin[1]} on layer {layer}, which has no stream layer here")
            shapes.append((layer, db.DBox(*map(float, value.split()[:4]))))
        if not shapes:
            raise SystemExit(f"{path}: pin {pin[1]} has no shape")
    return float(size[1]), float(size[2]), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    width, height, pins = read_macro(args.lef, MACRO)

    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell(MACRO)
    cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, width, height))

    # Pins on drawing and pin purposes, one label on each shape. The LEF
    # obstructions are left out: drawn as metal they would count as the PHY's
    # own density and join any wire that touches them.
    for name, shapes in pins.items():
        for layer, box in shapes:
            number = LAYERS[layer]
            cell.shapes(layout.layer(number, DRAWING)).insert(box)
            cell.shapes(layout.layer(number, PIN)).insert(box)
            cell.shapes(layout.layer(number, TEXT)).insert(db.DText(name, box.center().x, box.center().y))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    # No time stamps in the library and cell headers, so that the same LEF
    # gives the same bytes (and the hand-off manifest the same sum)
    options.gds2_write_timestamps = False
    layout.write(str(args.output), options)
    count = sum(len(shapes) for shapes in pins.values())
    print(f"{args.output}: {MACRO} {width:g} x {height:g} um, {len(pins)} pins, {count} shapes")


if __name__ == "__main__":
    main()
