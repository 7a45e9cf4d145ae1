#!/usr/bin/env python3
# ============================================================================
# antenna_test_gds.py
# Two small GDS files for make check-antenna-gds-test
# ============================================================================
"""Writes bad.gds and good.gds (top cell 'top') into a folder, from the
kit's sg13g2_stdcell GDS read at run time: an sg13g2_inv_1 whose input pin
is joined through Via1 to a Metal2 strip of 200 x 1.3 um (260 um2, about
1200 times the inverter's gate area). In good.gds an sg13g2_antennanp
stands beside it, its pin joined to the same strip through Via1; in
bad.gds there is no diode, so the strict deck must report the inverter's
gate on Metal2."""

import argparse
import os
import sys

import klayout.db as kdb

METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    args = parser.parse_args()
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    if not os.path.isfile(kit):
        sys.exit(f"antenna_test_gds: no kit GDS at {kit}")
    src = kdb.Layout()
    src.read(kit)
    os.makedirs(args.out, exist_ok=True)
    for name, diode in (("bad", False), ("good", True)):
        layout = kdb.Layout()
        layout.dbu = src.dbu
        top = layout.create_cell("top")
        cells = {}
        for master in ("sg13g2_inv_1", "sg13g2_antennanp"):
            cell = layout.create_cell(master)
            cell.copy_tree(src.cell(master))
            cells[master] = cell
        um = lambda v: int(round(v / layout.dbu))
        box = lambda x0, y0, x1, y1: kdb.Box(um(x0), um(y0), um(x1), um(y1))
        m2 = layout.layer(*METAL2)
        v1 = layout.layer(*VIA1)
        top.insert(kdb.CellInstArray(cells["sg13g2_inv_1"].cell_index(), kdb.Trans(0, 0)))
        # Via1 on the inverter's pin A (LEF: RECT 0.31 1.52 0.625 1.85)
        top.shapes(v1).insert(box(0.37, 1.59, 0.56, 1.78))
        top.shapes(m2).insert(box(0.3, 1.45, 200.3, 2.75))
        if diode:
            # the diode at x 10 um, Via1 on its pin A (LEF: RECT 0.38 2.08 0.98 2.68)
            top.insert(kdb.CellInstArray(cells["sg13g2_antennanp"].cell_index(), kdb.Trans(um(10.08), 0)))
            top.shapes(v1).insert(box(10.08 + 0.59, 2.28, 10.08 + 0.78, 2.47))
        path = os.path.join(args.out, f"{name}.gds")
        layout.write(path)
        print(f"antenna_test_gds: wrote {path}")


if __name__ == "__main__":
    main()
