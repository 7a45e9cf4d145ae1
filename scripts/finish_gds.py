#!/usr/bin/env python3
# ============================================================================
# finish_gds.py
# Seal ring and fill on the chip GDS
# ============================================================================

import argparse
import collections
import os
import pathlib
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import numpy

TOP = "qbox_chip"
PHY = "phy_1000bx"
PHY_KEEP_OUT = 40.0

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
KIT_KLAYOUT = KIT / "libs.tech" / "klayout"

# ----------------------------------------------------------------------------
# Layers and fill patterns
# ----------------------------------------------------------------------------

ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, THICK_OXIDE = 1, 5, 6, 7, 14, 31, 44
TRANS, SALBLOCK, NBULAY, PWELL = 26, 28, 32, 46
EDGE_SEAL, DFPAD = 39, 41
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, BLOCK, FILLER, NOFILL = 0, 2, 21, 22, 23

# Shapes in um: a fill site of the given footprint repeats at the given
# step; (x0, y0, x1, y1) of each shape is relative to the site's corner.
Pattern = collections.namedtuple("Pattern", "footprint step shapes margin")

# Metal squares are denser than the kit's filler (3.5 um at 5.0 on Metal1
# and Metal2, 4.0 at 6.0 above), which left Metal1 at 34.1% against the
# 35% of M1.j. Spaces stay at 0.8 um or more against the 0.42 of MnFil.b.
LARGE = {
    "Metal1":    Pattern((4.2, 4.2), (5.0, 5.0), [(0, 0, 4.2, 4.2)], 0.5),
    "Metal2":    Pattern((4.2, 4.2), (5.0, 5.0), [(0, 0, 4.2, 4.2)], 0.5),
    "Metal3":    Pattern((4.0, 4.0), (5.5, 5.5), [(0, 0, 4.0, 4.0)], 0.5),
    "Metal4":    Pattern((4.0, 4.0), (5.5, 5.5), [(0, 0, 4.0, 4.0)], 0.5),
    "Metal5":    Pattern((4.0, 4.0), (5.5, 5.5), [(0, 0, 4.0, 4.0)], 0.5),
    "TopMetal1": Pattern((5.0, 10.0), (8.05, 13.05), [(0, 0, 5.0, 10.0)], 3.05),
    "TopMetal2": Pattern((5.0, 10.0), (8.05, 13.05), [(0, 0, 5.0, 10.0)], 3.05),
}
# In the band of the PHYs the grid is left out and gap fill covers the
# open area too, at up to 82%. The windows that hold a PHY keep-out have
# half their area empty, so the rest must carry about 50%. Elsewhere the
# grids keep Metal4 and Metal5 clear of the 60% of Mn.k. The band reaches
# BAND_REACH beyond each keep-out.
BAND_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
BAND_REACH = 400.0

# The keep-out bars cells and Metal1 to Metal4 only, so the ring between
# the PHY outline and the keep-out edge takes Activ, GatPoly and the layers
# above Metal4. Activ stays FRONT.margin outside the outline because the
# PHY's own layout can place devices at its edge.
RING_LAYERS = ("Metal5", "TopMetal1", "TopMetal2")

# Gap fill: what the grids leave free, cut on a 5.4 um pitch by 0.5 um
# lines and opened to 1 um, so every piece lies between the 1 um minimum
# width (MFil.a1, AFil.a1) and the 5 um maximum (MFil.a2, AFil.a). A
# piece closer than GAP_SPACE to another, or narrower than GAP_WIDTH
# corner to corner, is dropped. Without it the routed core kept below
# 25% on Metal2 to Metal5, because a grid site needs a clear square that
# lines up with its grid, and routing leaves few of those.
GapRule = collections.namedtuple("GapRule", "pitch cut width space margin")
GAP = GapRule(5.4, 0.5, 1.0, 0.5, 0.5)
GAP_SPACE = GAP.space
GAP_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
# Metal3 alone is cut on a 5.43 um pitch by 0.43 um lines, so pieces reach
# the 5 um maximum (MFil.a2 reads a piece's box), and keeps 0.43 um from
# other Metal3 and from other pieces (MFil.c and M3Fil.b ask 0.42). On r20
# the two windows that hold a PHY read 23.73% and 23.94% of Metal3 against
# M3Fil.h's 25%, and 24.45% and 24.55% with a 5.44 um pitch, 0.44 um cuts
# and 0.46 um from other Metal3; on r23's routed GDS that rule gave 24.805%
# and 24.575%, and this one 26.113% and 26.272%, with the kit's density
# deck and the sign-off's drc finding nothing (doc/integration.rst, section
# 8.1): a gap between two wires takes a piece once it is 1.86 um wide, not
# 1.92. The 5.44 um rule on every metal took Metal5 to 58.83% against the
# 60% of M5.k, so the other layers keep GAP.
GAP_BY_LAYER = {"Metal3": GapRule(5.43, 0.43, 1.0, 0.43, 0.43)}

# One Activ square under a GatPoly bar that reaches 0.3 um beyond it on
# both sides (GFil.j asks 0.18) and leaves 0.3 um of Activ above and below.
# Bars are 0.9 um apart (GFil.c 0.8), squares 0.6 um (AFil.b 0.42). The
# kit's pattern (3.4 um squares, 1.4 um bars) left Activ at 31.2% and
# GatPoly at 9.6% against 35% and 15%. The margin keeps 1.1 um from any
# well, diffusion or poly of a cell (AFil.c, AFil.d, GFil.d, GFil.e),
# whose NWell reaches up to 0.62 um beyond its outline.
FRONT = Pattern((4.2, 3.6), (5.1, 4.2), [(0.3, 0.0, 3.9, 3.6), (0.0, 0.3, 4.2, 3.3)], 2.0)
FRONT_LAYERS = (ACTIV, GATPOLY)

# Activ gap fill keeps these distances from the layers of the cells and
# macros (AFil.c1, AFil.c, AFil.d, AFil.i and AFil.j ask 0.42, 1.1, 1.0,
# 1.5 and 0.25 um).
GAP_MARGIN_FRONT = {
    (ACTIV, DRAWING):       0.5,
    (ACTIV, NOFILL):        0.5,
    (GATPOLY, DRAWING):     1.2,
    (CONT, DRAWING):        1.2,
    (NWELL, DRAWING):       1.1,
    (NBULAY, DRAWING):      1.1,
    (NSD, BLOCK):           1.1,
    (SALBLOCK, DRAWING):    1.1,
    (PWELL, BLOCK):         1.6,
    (TRANS, DRAWING):       1.1,
    (THICK_OXIDE, DRAWING): 1.1,
    (PSD, DRAWING):         0.5,
}

# Distance from the inner edge of the seal ring (Seal.b asks 4.9 um of Activ)
SEAL_MARGIN = 6.0

# Fill stays this far from a bond pad opening: metal under a pad is the
# pad's own, and Pad.d1R asks 11.2 um from the pad to Activ.
PAD_MARGIN_METAL = 3.0
PAD_MARGIN_FRONT = 12.0

# A cell child of the top above this size is a macro, pad or pad filler;
# its outline blocks fill on every layer where it has shapes.
MACRO_SIZE = 20.0


def log(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Seal ring from the kit's PCell
# ----------------------------------------------------------------------------

def make_seal_ring(die, work):
    ring = work / "sealring.gds"
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT_KLAYOUT))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT_KLAYOUT / "tech" / "scripts" / "sealring.py"),
               "-rd", f"width={die.width():g}", "-rd", f"height={die.height():g}",
               "-rd", f"offset_x={die.left:g}", "-rd", f"offset_y={die.bottom:g}", "-rd", f"output={ring}"]
    ring.unlink(missing_ok=True)
    done = subprocess.run(command, env=env, capture_output=True, text=True)
    (work / "sealring.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not ring.exists():
        sys.exit(f"sealring.py failed (exit {done.returncode}); see {work / 'sealring.log'}")
    return ring


def ring_opening(ring, margin):
    """The fill area inside the EdgeSeal ring: its box, and boxes over the
    chamfered corners that fill must leave out, all in database units."""
    seal = db.Region(ring.top_cell().begin_shapes_rec(ring.find_layer(EDGE_SEAL, DRAWING)))
    holes = seal.holes()
    if holes.count() != 1:
        sys.exit(f"the EdgeSeal ring has {holes.count()} openings")
    inside = holes.sized(-round(margin / ring.dbu))
    area = inside.bbox()
    corners = [polygon.bbox() for polygon in (db.Region(area) - inside).each()]
    return area, numpy.array([[box.left, box.bottom, box.right, box.top] for box in corners], dtype=numpy.int64).reshape(-1, 4)


def add_seal_ring(layout, top, ring):
    """Flatten the ring's shapes into the top cell."""
    for index in ring.layer_indexes():
        region = db.Region(ring.top_cell().begin_shapes_rec(index))
        if not region.is_empty():
            top.shapes(layout.layer(ring.get_info(index))).insert(region)


# ----------------------------------------------------------------------------
# Shapes that block fill, as bounding boxes in database units
# ----------------------------------------------------------------------------

class Blockers:
    """Boxes of the layout's shapes per layer, with the cells below the top
    read once and moved to each of their places."""

    def __init__(self, layout, top):
        self.layout, self.top = layout, top
        self.small = collections.defaultdict(list)
        self.macros = []
        for instance in top.each_inst():
            if instance.is_complex():
                sys.exit(f"{instance.cell.name} is placed with a magnification or an odd angle")
            box = instance.cell.dbbox()
            for trans in instance.cell_inst.each_trans():
                if box.width() > MACRO_SIZE or box.height() > MACRO_SIZE:
                    self.macros.append((instance.cell, trans))
                else:
                    self.small[instance.cell_index].append((trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y))
        self.small = {index: numpy.array(places, dtype=numpy.int64) for index, places in self.small.items()}
        self.cache = {}

    def _cell_boxes(self, cell_index, layer):
        key = (cell_index, layer)
        if key not in self.cache:
            boxes = []
            shapes = self.layout.cell(cell_index).begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                boxes.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
            self.cache[key] = numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4)
        return self.cache[key]

    def boxes(self, layers):
        """All boxes on the given (layer, datatype) pairs, macros excluded."""
        found = []
        for number, datatype in layers:
            layer = self.layout.find_layer(number, datatype)
            if layer is None:
                continue
            top_boxes = [(box.left, box.bottom, box.right, box.top)
                         for box in (shape.bbox() for shape in self.top.shapes(layer).each())]
            found.append(numpy.array(top_boxes, dtype=numpy.int64).reshape(-1, 4))
            for index, places in self.small.items():
                inner = self._cell_boxes(index, layer)
                if len(inner):
                    found.append(place_boxes(inner, places))
        return numpy.concatenate(found) if found else numpy.zeros((0, 4), dtype=numpy.int64)

    def macro_boxes(self, numbers):
        """Outlines of macros and pads on every layer of numbers that they use."""
        found = []
        layers = [index for index in self.layout.layer_indexes() if self.layout.get_info(index).layer in numbers]
        for cell, trans in self.macros:
            for layer in layers:
                box = cell.bbox(layer)
                if not box.empty():
                    box = box.transformed(trans)
                    found.append((box.left, box.bottom, box.right, box.top))
        return numpy.array(found, dtype=numpy.int64).reshape(-1, 4)

    def cell_boxes(self, number, datatype):
        """One box around the shapes of each cell below the top on a layer,
        at each of its places; macros excluded."""
        layer = self.layout.find_layer(number, datatype)
        found = [numpy.zeros((0, 4), dtype=numpy.int64)]
        for index, places in self.small.items():
            box = self.layout.cell(index).bbox(layer)
            if not box.empty():
                found.append(place_boxes(numpy.array([[box.left, box.bottom, box.right, box.top]]), places))
        return numpy.concatenate(found)

    def cell_outlines(self, numbers):
        """Outlines of every cell that draws on any layer of numbers."""
        layers = [index for index in self.layout.layer_indexes() if self.layout.get_info(index).layer in numbers]
        found = []
        for index, places in self.small.items():
            cell = self.layout.cell(index)
            boxes = [cell.bbox(layer) for layer in layers if not cell.bbox(layer).empty()]
            if boxes:
                outline = boxes[0]
                for box in boxes[1:]:
                    outline += box
                found.append(place_boxes(numpy.array([[outline.left, outline.bottom, outline.right, outline.top]]), places))
        for cell, trans in self.macros:
            box = cell.bbox().transformed(trans)
            found.append(numpy.array([[box.left, box.bottom, box.right, box.top]]))
        return numpy.concatenate(found) if found else numpy.zeros((0, 4), dtype=numpy.int64)


def place_boxes(boxes, places):
    """Boxes of one cell (k x 4) at each place (n x [rot, mirror, dx, dy])."""
    out = []
    for rot in range(4):
        for mirror in (0, 1):
            chosen = places[(places[:, 0] == rot) & (places[:, 1] == mirror)]
            if not len(chosen):
                continue
            xs = boxes[:, [0, 2]]
            ys = boxes[:, [1, 3]] * (-1 if mirror else 1)
            if rot == 1:
                xs, ys = -ys, xs
            elif rot == 2:
                xs, ys = -xs, -ys
            elif rot == 3:
                xs, ys = ys, -xs
            local = numpy.stack([xs.min(1), ys.min(1), xs.max(1), ys.max(1)], axis=1)
            shift = numpy.stack([chosen[:, 2], chosen[:, 3], chosen[:, 2], chosen[:, 3]], axis=1)
            out.append((local[None, :, :] + shift[:, None, :]).reshape(-1, 4))
    return numpy.concatenate(out)


def enlarge(boxes, margin):
    return boxes + numpy.array([-margin, -margin, margin, margin], dtype=numpy.int64)


# ----------------------------------------------------------------------------
# Fill sites on a grid
# ----------------------------------------------------------------------------

class Grid:
    """Sites of one pattern over the fill area; a site is dropped when its
    footprint meets (or touches) a blocking box."""

    def __init__(self, area, pattern, dbu):
        self.pattern = pattern
        self.dbu = dbu
        self.footprint = [round(value / dbu) for value in pattern.footprint]
        self.step = [round(value / dbu) for value in pattern.step]
        self.origin = (area.left, area.bottom)
        count_x = (area.width() - self.footprint[0]) // self.step[0] + 1
        count_y = (area.height() - self.footprint[1]) // self.step[1] + 1
        self.free = numpy.ones((max(count_x, 0), max(count_y, 0)), dtype=bool)

    def block(self, boxes):
        if not len(boxes) or not self.free.size:
            return
        count_x, count_y = self.free.shape
        (x0, y0), (step_x, step_y), (size_x, size_y) = self.origin, self.step, self.footprint
        first_x = numpy.clip(-((size_x - (boxes[:, 0] - x0)) // step_x), 0, count_x)
        last_x = numpy.clip((boxes[:, 2] - x0) // step_x, -1, count_x - 1)
        first_y = numpy.clip(-((size_y - (boxes[:, 1] - y0)) // step_y), 0, count_y)
        last_y = numpy.clip((boxes[:, 3] - y0) // step_y, -1, count_y - 1)
        keep = (first_x <= last_x) & (first_y <= last_y)
        first_x, last_x, first_y, last_y = first_x[keep], last_x[keep], first_y[keep], last_y[keep]
        # Covered rectangles by a two-dimensional difference array
        count = numpy.zeros((count_x + 1, count_y + 1), dtype=numpy.int32)
        numpy.add.at(count, (first_x, first_y), 1)
        numpy.add.at(count, (last_x + 1, first_y), -1)
        numpy.add.at(count, (first_x, last_y + 1), -1)
        numpy.add.at(count, (last_x + 1, last_y + 1), 1)
        covered = count.cumsum(0).cumsum(1)[:count_x, :count_y] > 0
        self.free &= ~covered

    def sites(self):
        """Lower-left corners of the free sites, in database units."""
        index = numpy.argwhere(self.free)
        return numpy.stack([self.origin[0] + index[:, 0] * self.step[0],
                            self.origin[1] + index[:, 1] * self.step[1]], axis=1)

    def shapes(self, number):
        """Boxes of the pattern's shape number at the free sites."""
        x0, y0, x1, y1 = (round(value / self.dbu) for value in self.pattern.shapes[number])
        corners = self.sites()
        return numpy.stack([corners[:, 0] + x0, corners[:, 1] + y0, corners[:, 0] + x1, corners[:, 1] + y1], axis=1)


class PieceReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


def gap_fill(area, blocked, obstacles, filled, dbu, threads, rule=GAP):
    """Fill pieces in the area less the blocked region, less each obstacle
    (a region or a shape iterator) widened by its margin, and less the
    filled region widened by the rule's space. Tiles span whole cut cells, so no
    piece crosses a tile's edge."""
    pitch, cut, half = (round(value / dbu) for value in (rule.pitch, rule.cut, rule.width / 2))
    space = round(rule.space / dbu)
    x0, y0 = area.left - cut // 2, area.bottom - cut // 2
    lines = db.Region()
    for x in range(x0, area.right + pitch, pitch):
        lines.insert(db.Box(x, area.bottom, x + cut, area.top))
    for y in range(y0, area.top + pitch, pitch):
        lines.insert(db.Box(area.left, y, area.right, y + cut))
    allowed = db.Region(area) - blocked - lines

    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = area.to_dtype(dbu)
    processor.tile_origin(area.left * dbu, area.bottom * dbu)
    processor.tile_size(20 * rule.pitch, 20 * rule.pitch)
    border = 2 * max(margin for _, margin in obstacles)
    processor.tile_border(border, border)
    processor.input("allowed", allowed)
    processor.input("filled", filled)
    terms = [f"filled.sized({space})"]
    for number, (shapes, margin) in enumerate(obstacles):
        processor.input(f"obstacle{number}", shapes)
        terms.append(f"obstacle{number}.sized({round(margin / dbu)})")
    receiver = PieceReceiver()
    processor.output("pieces", receiver)
    processor.queue(
        f"var free = (allowed & _tile.bbox) - ({' + '.join(terms)});"
        f"var pieces = free.sized(-{half}).sized({half});"
        f"var close = pieces.space_check({space}).polygons(1) + pieces.width_check({2 * half}).polygons(1);"
        f"_output(pieces, pieces.not_interacting(close))")
    processor.execute("gap fill")
    return receiver.region


def region_boxes(boxes):
    region = db.Region()
    for box in boxes.tolist():
        region.insert(db.Box(*box))
    return region


def insert(shapes, boxes):
    shapes.insert(region_boxes(boxes))


def area_um2(boxes, dbu):
    if not len(boxes):
        return 0.0
    return float(((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).sum()) * dbu * dbu


# ----------------------------------------------------------------------------
# Density check with the kit's deck
# ----------------------------------------------------------------------------

def density(gds, work, threads):
    """Run the kit's density rules; return (table lines, markers by rule)."""
    run_dir = work / "density"
    run_dir.mkdir(parents=True, exist_ok=True)
    for old in [*run_dir.glob("*.lyrdb"), *run_dir.glob("*_density.log")]:
        old.unlink()
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(KIT_KLAYOUT / "tech" / "drc" / "run_drc.py"),
               f"--path={gds}", f"--topcell={TOP}", f"--run_dir={run_dir}", "--density_only",
               f"--density_thr={threads}", "--mp=1"]
    done = subprocess.run(command, capture_output=True, text=True)
    (run_dir / "run.log").write_text(done.stdout + done.stderr)
    # run_drc.py exits with 1 when it finds markers, and with 1 on a crash too,
    # so the deck's own last line and its report decide.
    if done.returncode not in (0, 1):
        sys.exit(f"run_drc.py failed (exit {done.returncode}); see {run_dir}")
    return read_density(run_dir)


def read_density(run_dir):
    deck_logs = list(run_dir.glob("*_density.log"))
    deck_text = deck_logs[0].read_text(errors="replace") if deck_logs else ""
    reports = list(run_dir.glob("*_density.lyrdb"))
    if "density table completed" not in deck_text or not reports:
        sys.exit(f"the density deck did not finish; see {run_dir}")
    table = [line.split(" : ", 1)[-1].strip() for line in deck_text.splitlines() if "Density %" in line]
    markers = collections.Counter()
    for item in ElementTree.parse(reports[0]).getroot().iterfind("items/item"):
        markers[item.findtext("category", "").strip("'\"")] += 1
    return table, markers


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", type=pathlib.Path, help="GDS from the flow")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, help="folder for the seal ring and the density run")
    parser.add_argument("--density", action="store_true", help="run the kit's density rules on the output")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    work = args.work or args.output.parent / (args.output.stem + "_work")
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Input
    layout = db.Layout()
    layout.read(str(args.input))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        sys.exit(f"{args.input}: top cells {tops}, expected {TOP} alone")
    top = layout.cell(TOP)
    dbu = layout.dbu
    die = top.dbbox()
    boundary = layout.find_layer(189, 4)
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = db.Region(top.shapes(boundary)).bbox().to_dtype(dbu)
    log(f"input      {args.input}: die {die}, {top.child_instances()} instances, read in {time.time() - started:.1f} s")

    # Seal ring, merged into the top once the fill is placed
    mark = time.time()
    ring = db.Layout()
    ring.read(str(make_seal_ring(die, work)))
    if abs(ring.dbu - dbu) > 1e-9:
        sys.exit(f"the seal ring's database unit {ring.dbu} differs from the layout's {dbu}")
    area, corners = ring_opening(ring, SEAL_MARGIN)
    log(f"seal ring  fill inside {area.to_dtype(dbu)} less {len(corners)} corners, {time.time() - mark:.1f} s")

    # Areas that no fill may enter
    mark = time.time()
    blockers = Blockers(layout, top)
    phys = [cell.bbox().transformed(trans) for cell, trans in blockers.macros if cell.name == PHY]
    if len(phys) != 2:
        sys.exit(f"expected two {PHY} instances, found {len(phys)}")
    phy_boxes = numpy.array([[box.left, box.bottom, box.right, box.top] for box in phys], dtype=numpy.int64)
    keep_out = enlarge(phy_boxes, round(PHY_KEEP_OUT / dbu))
    pads = blockers.macro_boxes({DFPAD})
    log(f"blockers   {len(blockers.small)} cell masters, {len(blockers.macros)} macros and pads, "
        f"{len(pads)} bond pads, PHY keep-outs {[str(db.Box(*box).to_dtype(dbu)) for box in keep_out.tolist()]}, "
        f"{time.time() - mark:.1f} s")

    # Band of the PHYs
    band_boxes = enlarge(keep_out, round(BAND_REACH / dbu))

    # Metal fill
    for metal, pattern in LARGE.items():
        mark = time.time()
        number = METALS[metal]
        phy_block = enlarge(phy_boxes, round(pattern.margin / dbu)) if metal in RING_LAYERS else keep_out
        blocking = [enlarge(blockers.boxes([(number, DRAWING), (number, PIN), (number, FILLER)]), round(pattern.margin / dbu)),
                    enlarge(blockers.macro_boxes({number}), round(pattern.margin / dbu)),
                    phy_block, enlarge(pads, round(PAD_MARGIN_METAL / dbu)), corners]
        grid = Grid(area, pattern, dbu)
        for boxes in blocking:
            grid.block(boxes)
        if metal in BAND_LAYERS:
            grid.block(band_boxes)
        large = grid.shapes(0)
        log(f"fill       {metal:<9} {len(large):>8} shapes {area_um2(large, dbu):>12.0f} um2 {time.time() - mark:6.1f} s")

        if metal in GAP_LAYERS:
            mark = time.time()
            # Gap fill reads the layer's own shapes, not their boxes
            blocked = region_boxes(numpy.concatenate(blocking[1:]))
            rule = GAP_BY_LAYER.get(metal, GAP)
            obstacles = [(top.begin_shapes_rec(index), rule.margin) for index in
                         (layout.find_layer(number, datatype) for datatype in (DRAWING, PIN, FILLER, NOFILL)) if index is not None]
            pieces = gap_fill(area, blocked, obstacles, region_boxes(large), dbu, args.threads, rule)
            top.shapes(layout.layer(number, FILLER)).insert(pieces)
            log(f"gap fill   {metal:<9} {pieces.count():>8} shapes {pieces.area() * dbu * dbu:>12.0f} um2 {time.time() - mark:6.1f} s")
        insert(top.shapes(layout.layer(number, FILLER)), large)

    # Activ and GatPoly fill, outside every cell
    mark = time.time()
    grid = Grid(area, FRONT, dbu)
    grid.block(corners)
    grid.block(enlarge(blockers.cell_outlines({ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, THICK_OXIDE}), round(FRONT.margin / dbu)))
    grid.block(enlarge(blockers.boxes([(ACTIV, DRAWING), (GATPOLY, DRAWING), (NWELL, DRAWING)]), round(FRONT.margin / dbu)))
    grid.block(enlarge(phy_boxes, round(FRONT.margin / dbu)))
    grid.block(enlarge(pads, round(PAD_MARGIN_FRONT / dbu)))
    for number, layer in enumerate(FRONT_LAYERS):
        boxes = grid.shapes(number)
        insert(top.shapes(layout.layer(layer, FILLER)), boxes)
        name = {ACTIV: "Activ", GATPOLY: "GatPoly"}[layer]
        log(f"fill       {name:<9} {len(boxes):>8} shapes {area_um2(boxes, dbu):>12.0f} um2 {time.time() - mark:6.1f} s")

    # Activ gap fill, outside every cell
    mark = time.time()
    front_numbers = {ACTIV, GATPOLY, CONT, NSD, PSD, NWELL, THICK_OXIDE}
    blocked = region_boxes(numpy.concatenate([enlarge(blockers.cell_outlines(front_numbers), round(GAP_SPACE / dbu)),
                                              enlarge(blockers.macro_boxes(front_numbers), round(FRONT.margin / dbu)),
                                              enlarge(phy_boxes, round(FRONT.margin / dbu)),
                                              enlarge(pads, round(PAD_MARGIN_FRONT / dbu)), corners]))
    footprints = grid.sites()
    footprints = numpy.concatenate([footprints, footprints + numpy.array(grid.footprint)], axis=1)
    obstacles = []
    for (number, datatype), margin in GAP_MARGIN_FRONT.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            obstacles.append((region_boxes(blockers.cell_boxes(number, datatype)) + db.Region(top.shapes(index)), margin))
    pieces = gap_fill(area, blocked, obstacles, region_boxes(footprints), dbu, args.threads)
    top.shapes(layout.layer(ACTIV, FILLER)).insert(pieces)
    log(f"gap fill   {'Activ':<9} {pieces.count():>8} shapes {pieces.area() * dbu * dbu:>12.0f} um2 {time.time() - mark:6.1f} s")

    # Output
    mark = time.time()
    add_seal_ring(layout, top, ring)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(args.output), options)
    log(f"output     {args.output}: {args.output.stat().st_size / 1e6:.0f} MB, written in {time.time() - mark:.1f} s")
    log(f"total      {time.time() - started:.1f} s")

    if args.density:
        mark = time.time()
        table, markers = density(args.output, work, args.threads)
        for line in table:
            log(f"density    {line}")
        for rule, count in sorted(markers.items()):
            log(f"marker     {rule}: {count}")
        log(f"density    {sum(markers.values())} markers, {time.time() - mark:.0f} s")
        if markers:
            sys.exit(1)


if __name__ == "__main__":
    main()
