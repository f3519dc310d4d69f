#!/usr/bin/env python3
"""Metal, Activ and GatPoly fill drawn into the top cell of a level's GDS."""
import argparse
import sys
import time

import klayout.db as db

# Fill settings by layer, in um. The signal distance is kept from every
# shape of the layer, the clock distance from the clock nets' wires, the
# inset from the outline. A layer is filled with squares of the piece size
# on a grid with the gap between them, cut back to the free area, and every
# part narrower than the minimum width is dropped.
#
# Each signal distance is the largest that leaves the 2.0 partition, which
# covers 94% of the block, about two points over the 35% global minimum.
# Filled with these squares and clock distances, the partition reached:
#
#   Metal1     0.70 um 39.5%   1.00 um 38.2%
#   Metal2     0.70 um 37.7%   0.80 um 37.0%   1.00 um 35.6%
#   Metal3     1.00 um 39.3%   1.50 um 37.9%   2.00 um 37.3%
#   Metal4     1.00 um 45.2%   2.00 um 41.6%
#   Metal5     1.00 um 39.7%   2.00 um 34.9%, and 42.9% with a 1.5 um gap
#   TopMetal1  3.00 um 35.8%   4.00 um 33.4%
#
# Metal2 is the tightest: at 0.80 um its fill brings the partition outside
# the SRAMs from 8.4% to 31.1%, against the 23.6% that the block needs
# there. Clock nets keep twice the signal distance. TopMetal1 and TopMetal2
# take the kit's 3 um, because the partitions carry only the supply grid on
# TopMetal1 and the top only its straps on TopMetal2.
METALS = {
    "Metal1": dict(signal=1.00, clock=2.00, inset=1.00, piece=5.0, gap=0.42, width=1.0, space=0.42, trans=1.0),
    "Metal2": dict(signal=0.80, clock=1.60, inset=0.80, piece=5.0, gap=0.42, width=1.0, space=0.42, trans=1.0),
    "Metal3": dict(signal=2.00, clock=4.00, inset=2.00, piece=5.0, gap=0.42, width=1.0, space=0.42, trans=1.0),
    "Metal4": dict(signal=2.00, clock=4.00, inset=2.00, piece=5.0, gap=0.42, width=1.0, space=0.42, trans=1.0),
    "Metal5": dict(signal=2.00, clock=4.00, inset=2.00, piece=5.0, gap=1.5, width=1.0, space=0.42, trans=1.0),
    "TopMetal1": dict(signal=3.00, clock=6.00, inset=3.00, piece=8.0, gap=4.0, width=5.0, space=3.0, trans=4.9),
    "TopMetal2": dict(signal=3.00, clock=6.00, inset=3.00, piece=8.0, gap=4.0, width=5.0, space=3.0, trans=4.9),
}

# Macros obstruct these layers in their abstracts, so their boxes get no fill
MACRO_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]

# Front-end layers of the kit (layer, datatype) and the fill rules' distances
# to them. Activ fill keeps clear of every cell box as well.
FEOL = {
    "Activ": [(1, 0), (1, 2), (1, 20)],
    "GatPoly": [(5, 0), (5, 2)],
    "Cont": [(6, 0)],
    "nSD_block": [(7, 21)],
    "pSD": [(14, 0)],
    "TRANS": [(26, 0)],
    "SalBlock": [(28, 0)],
    "NWell": [(31, 0)],
    "nBuLay": [(32, 0)],
    "PWell_block": [(46, 21)],
}
ACTIV_FILL = dict(layer=(1, 22), piece=5.0, gap=0.42, width=1.0, space=0.42, nofill=(1, 23))
ACTIV_KEEP = [(0.42, ["Activ", "nSD_block", "SalBlock"]), (1.1, ["GatPoly", "Cont"]),
              (1.0, ["NWell", "nBuLay", "TRANS"]), (1.5, ["PWell_block"])]

# GatPoly fill is drawn as one bar across an Activ fill square, with the end
# caps of GFil.j in the gap beside it. Bars sit low in even columns and high
# in odd ones, so that their ends, 0.06 um apart across the gap, are offset
# by more than the GatPoly fill space.
GATPOLY_FILL = dict(layer=(5, 22), bar=1.0, low=0.6, high=3.4, cap=0.18, space=0.8, width=0.7, nofill=(5, 23))
GATPOLY_KEEP = [(1.1, ["Activ", "GatPoly", "Cont", "pSD", "nSD_block", "SalBlock", "NWell", "nBuLay", "TRANS"])]

NO_METAL_FILL = (160, 0)
NOFILL_DATATYPE = 23
TEXT_DATATYPE = 25
GRID = 0.005
TILE = 100.0


def fail(message):
    print(f"fill_layout: {message}", file=sys.stderr)
    sys.exit(1)


def read_map(path):
    """GDS layer of each metal's wires, and the fill and outline datatypes."""
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purpose, number, datatype = fields
        if name == "DIEAREA":
            layers["outline"] = (int(number), int(datatype))
        elif name in METALS and purpose.startswith("NET"):
            layers.setdefault(name, {})["layer"] = int(number)
        elif name in METALS and purpose == "FILL":
            layers.setdefault(name, {})["fill"] = int(datatype)
    missing = [name for name in METALS if "layer" not in layers.get(name, {}) or "fill" not in layers[name]]
    if missing or "outline" not in layers:
        fail(f"{path}: no wire or fill layer for {missing or 'the outline'}")
    return layers


class Level:
    """The level's top cell, its outline and the boxes of what is placed in it."""

    def __init__(self, layout, top, outline_layer, macros, blocks):
        self.layout = layout
        self.top = top
        self.dbu = layout.dbu
        boundary = layout.find_layer(*outline_layer)
        if boundary is None:
            fail(f"no outline layer {outline_layer} in the layout")
        outlines = [shape.bbox() for shape in top.shapes(boundary).each()]
        if len(outlines) != 1:
            fail(f"{top.name}: {len(outlines)} outline shapes on {outline_layer}, expected 1")
        self.outline = outlines[0]

        # Placed cells are those with an outline of their own, the rest are vias
        self.cells = db.Region()
        self.macros = db.Region()
        self.blocks = {}
        counts = {"cells": 0, "macros": 0, "blocks": 0}
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            box = cell.bbox_per_layer(boundary)
            if box.empty():
                continue
            for trans in inst.cell_inst.each_cplx_trans():
                placed = box.transformed(trans)
                self.cells.insert(placed)
                if cell.name in macros:
                    self.macros.insert(placed)
                    counts["macros"] += 1
                elif cell.name in blocks:
                    self.blocks.setdefault(cell.name, []).append(trans)
                    counts["blocks"] += 1
                else:
                    counts["cells"] += 1
        placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
        for name in macros + blocks:
            if name not in placed:
                fail(f"no instance of {name} in {top.name}")
        self.block_boxes = db.Region()
        for name, transforms in self.blocks.items():
            box = layout.cell(name).bbox_per_layer(boundary)
            for trans in transforms:
                self.block_boxes.insert(box.transformed(trans))
        self.cells.merge()
        print(f"{top.name}: outline {self.outline.to_dtype(self.dbu)}, {counts['cells']} cells, "
              f"{counts['macros']} macros, {counts['blocks']} partitions")

    def shapes(self, pairs):
        """Every shape of the given (layer, datatype) pairs, flat and read tile by tile."""
        indexes = [self.layout.find_layer(*pair) for pair in pairs]
        indexes = [index for index in indexes if index is not None]
        if not indexes:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(self.layout, self.top, indexes))

    def layer_shapes(self, number, skip):
        """Every datatype of one layer number but the skipped ones."""
        pairs = [(info.layer, info.datatype) for info in
                 (self.layout.get_info(index) for index in self.layout.layer_indexes())
                 if info.layer == number and info.datatype not in skip]
        return self.shapes(sorted(pairs))


def read_clock(path, layout, layers):
    """Clock wire boxes by GDS layer number, in the layout's units."""
    boxes = {}
    scale = None
    for line_number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0] == "net":
            continue
        if fields[0] == "units":
            scale = 1.0 / (float(fields[1]) * layout.dbu)
            continue
        if len(fields) != 5 or scale is None or fields[0] not in layers:
            fail(f"{path}:{line_number}: unreadable line {line.strip()!r}")
        x1, y1, x2, y2 = (round(int(value) * scale) for value in fields[1:])
        boxes.setdefault(layers[fields[0]]["layer"], []).append(db.Box(x1, y1, x2, y2))
    if scale is None or not boxes:
        fail(f"{path}: no clock shapes")
    return boxes


def clock_regions(level, clock_files, layers):
    """The level's own clock wires and those of its partitions, placed."""
    regions = {}
    for cell_name, path in clock_files:
        boxes = read_clock(path, level.layout, layers)
        if cell_name == level.top.name:
            transforms = [db.ICplxTrans()]
        elif cell_name in level.blocks:
            transforms = level.blocks[cell_name]
        else:
            fail(f"clock shapes of {cell_name}, which is neither {level.top.name} nor a partition in it")
        for number, shapes in boxes.items():
            region = regions.setdefault(number, db.Region())
            for trans in transforms:
                for box in shapes:
                    region.insert(box.transformed(trans))
    for region in regions.values():
        region.merge()
    return regions


def pattern(frame, origin, piece, gap):
    """Squares of the piece size on the fill grid, over the frame."""
    pitch = piece + gap
    first_x = int((frame.left - origin.x) // pitch)
    first_y = int((frame.bottom - origin.y) // pitch)
    count_x = int((frame.right - origin.x) // pitch) - first_x + 1
    count_y = int((frame.top - origin.y) // pitch) - first_y + 1
    squares = db.Region()
    for i in range(first_x, first_x + count_x):
        for j in range(first_y, first_y + count_y):
            squares.insert(db.Box(origin.x + i * pitch, origin.y + j * pitch,
                                  origin.x + i * pitch + piece, origin.y + j * pitch + piece))
    return squares


def gatpoly_bars(frame, origin, piece, gap, setting):
    """GatPoly bars across each Activ fill square: their inner part and the bar with its end caps."""
    pitch = piece + gap
    first_x = int((frame.left - origin.x) // pitch)
    first_y = int((frame.bottom - origin.y) // pitch)
    last_x = int((frame.right - origin.x) // pitch)
    last_y = int((frame.top - origin.y) // pitch)
    cap, bar = setting["cap"], setting["bar"]
    inner, whole = db.Region(), db.Region()
    for i in range(first_x, last_x + 1):
        offset = setting["low"] if i % 2 == 0 else setting["high"]
        for j in range(first_y, last_y + 1):
            x, y = origin.x + i * pitch, origin.y + j * pitch + offset
            inner.insert(db.Box(x, y, x + piece, y + bar))
            whole.insert(db.Box(x - cap, y, x + piece + cap, y + bar))
    return inner, whole


class Filler:
    """Tiled fill of one layer over the level, with the tiles on the fill grid."""

    def __init__(self, level, frame, threads):
        self.level = level
        self.frame = frame
        self.threads = threads
        self.keep_alive = []

    def run(self, name, piece, gap, inputs, script, outputs):
        dbu = self.level.dbu
        units = lambda value: round(value / dbu)
        pitch = units(piece + gap)
        # Tile edges run down the middle of the fill grid's gaps, so no piece is cut
        origin = db.Point(self.level.outline.left, self.level.outline.bottom)
        per_tile = max(1, round(TILE / ((piece + gap))))
        tile = per_tile * pitch
        start_x = origin.x - units(gap) // 2 + ((self.frame.left - origin.x) // tile) * tile
        start_y = origin.y - units(gap) // 2 + ((self.frame.bottom - origin.y) // tile) * tile
        count_x = (self.frame.right - start_x) // tile + 1
        count_y = (self.frame.top - start_y) // tile + 1

        processor = db.TilingProcessor()
        processor.dbu = dbu
        processor.threads = self.threads
        processor.tile_size(tile * dbu, tile * dbu)
        processor.tile_origin(start_x * dbu, start_y * dbu)
        processor.tiles(count_x, count_y)
        border = max(value for key, value in inputs.items() if key == "_border")
        processor.tile_border(border, border)
        for key, value in inputs.items():
            if key == "_border":
                continue
            if isinstance(value, (int, float)):
                processor.var(key, value)
            else:
                self.keep_alive.append(value)
                processor.input(key, value)
        results = {}
        for output in outputs:
            results[output] = db.Region()
            processor.output(output, results[output])
        processor.queue(script)
        started = time.time()
        processor.execute(f"{name} fill")
        print(f"  {name}: {count_x} x {count_y} tiles of {tile * dbu:.2f} um, {time.time() - started:.1f} s")
        return results


def keep_inputs(level, prefix, groups):
    """Front-end layers by their fill distance: the inputs and the script term that sizes them."""
    inputs, terms = {}, []
    for index, (distance, names) in enumerate(groups):
        shapes = level.shapes([pair for name in names for pair in FEOL[name]])
        inputs[f"{prefix}{index}"] = shapes
        inputs[f"{prefix}{index}_distance"] = round(distance / level.dbu)
        terms.append(f"{prefix}{index}.sized({prefix}{index}_distance)")
    return inputs, " - ".join(terms)


def fill_metal(level, filler, name, layers, clocks, area, nofill_all):
    setting = METALS[name]
    dbu = level.dbu
    units = lambda value: round(value / dbu)
    number = layers[name]["layer"]
    inputs = {
        "shapes": level.layer_shapes(number, {layers[name]["fill"], NOFILL_DATATYPE, TEXT_DATATYPE}),
        "nofill": level.shapes([(number, NOFILL_DATATYPE)]) + nofill_all,
        "old": level.shapes([(number, layers[name]["fill"])]),
        "trans": level.shapes(FEOL["TRANS"]),
        "clock": clocks.get(number, db.Region()),
        "area": area.sized(-units(setting["inset"])),
        "blocked": level.macros.sized(units(setting["signal"])) if name in MACRO_LAYERS else db.Region(),
        "squares": pattern(filler.frame, db.Point(level.outline.left, level.outline.bottom),
                           units(setting["piece"]), units(setting["gap"])),
        "signal": units(setting["signal"]), "clock_distance": units(setting["clock"]),
        "trans_distance": units(setting["trans"]), "half_width": units(setting["width"]) // 2,
        "space": units(setting["space"]), "width": units(setting["width"]), "grid": units(GRID),
        "_border": setting["clock"] + setting["piece"] + 1.0,
    }
    script = """
        var free = _tile & area;
        free = free.is_empty ? free : free - blocked - nofill - old.sized(space) - shapes.sized(signal)
          - clock.sized(clock_distance) - trans.sized(trans_distance);
        free = free.sized(-grid).snapped(grid, grid);
        var fill = (free & squares).sized(-half_width).sized(half_width);
        var bad = fill.space_check(space).polygons(1) + fill.width_check(width).polygons(1);
        _output(fill_out, fill.not_interacting(bad), false)
    """
    return filler.run(name, setting["piece"], setting["gap"], inputs, script, ["fill_out"])["fill_out"]


def fill_activ(level, filler, area):
    setting = ACTIV_FILL
    dbu = level.dbu
    units = lambda value: round(value / dbu)
    origin = db.Point(level.outline.left, level.outline.bottom)
    piece, gap = units(setting["piece"]), units(setting["gap"])
    inner, whole = gatpoly_bars(filler.frame, origin, piece, gap,
                                {key: units(value) if isinstance(value, float) else value
                                 for key, value in GATPOLY_FILL.items()})
    activ_inputs, activ_terms = keep_inputs(level, "activ_keep", ACTIV_KEEP)
    gatpoly_inputs, gatpoly_terms = keep_inputs(level, "gatpoly_keep", GATPOLY_KEEP)
    inputs = {
        **activ_inputs, **gatpoly_inputs,
        "activ_nofill": level.shapes([setting["nofill"]]),
        "activ_old": level.shapes([setting["layer"]]),
        "gatpoly_nofill": level.shapes([GATPOLY_FILL["nofill"]]),
        "gatpoly_old": level.shapes([GATPOLY_FILL["layer"]]),
        "cells": level.cells,
        "area": area.sized(-units(setting["space"])),
        "squares": pattern(filler.frame, origin, piece, gap),
        "bar_inner": inner, "bar_whole": whole,
        "half_width": units(setting["width"]) // 2, "space": units(setting["space"]),
        "width": units(setting["width"]), "bar_space": units(GATPOLY_FILL["space"]),
        "bar_width": units(GATPOLY_FILL["width"]), "grid": units(GRID),
        "_border": 2.0 + setting["piece"],
    }
    script = f"""
        var base = _tile & area;
        base = base.is_empty ? base : base - cells;
        var free = base.is_empty ? base : base - activ_nofill - activ_old.sized(space) - {activ_terms};
        free = free.sized(-grid).snapped(grid, grid);
        var fill = (free & squares).sized(-half_width).sized(half_width);
        var bad = fill.space_check(space).polygons(1) + fill.width_check(width).polygons(1);
        fill = fill.not_interacting(bad);
        var poly_free = base.is_empty ? base : base - gatpoly_nofill - gatpoly_old.sized(bar_space) - {gatpoly_terms};
        var bars = bar_whole.inside(poly_free).interacting(bar_inner.inside(fill));
        var bad_bars = bars.space_check(bar_space).polygons(1) + bars.width_check(bar_width).polygons(1);
        _output(activ_out, fill, false);
        _output(gatpoly_out, bars.not_interacting(bad_bars), false)
    """
    results = filler.run("Activ", setting["piece"], setting["gap"], inputs, script, ["activ_out", "gatpoly_out"])
    return results["activ_out"], results["gatpoly_out"]


def insert_sorted(cell, layer, region):
    """Fill shapes go in by position, so that the GDS does not depend on the threads."""
    polygons = sorted(region.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom,
                                                          polygon.bbox().right, polygon.bbox().top,
                                                          str(polygon)))
    shapes = cell.shapes(layer)
    for polygon in polygons:
        if polygon.is_box():
            shapes.insert(polygon.bbox())
        else:
            shapes.insert(polygon)
    return len(polygons)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the level's routed GDS")
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="CELL=FILE",
                        help="clock wire shapes of the top cell or of a partition in it")
    parser.add_argument("--macro", action="append", default=[], help="cell whose box blocks the lower metals")
    parser.add_argument("--block", action="append", default=[],
                        help="partition cell: only TopMetal2 is filled over its boxes")
    parser.add_argument("--layers", nargs="+", default=["Activ"] + list(METALS),
                        help="layers to fill, Activ standing for Activ and GatPoly")
    parser.add_argument("--window", help="x1,y1,x2,y2 in um: fill only there, for trials")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    layers = read_map(args.map)
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds}: {len(tops)} top cells")
    level = Level(layout, tops[0], layers["outline"], args.macro, args.block)
    clock_files = []
    for item in args.clock:
        cell_name, _, path = item.partition("=")
        clock_files.append((cell_name, path))
    if not clock_files:
        fail("no clock shapes given")
    clocks = clock_regions(level, clock_files, layers)
    print("clock shapes by GDS layer: " + ", ".join(f"{number}: {region.count()}"
                                                     for number, region in sorted(clocks.items())))

    dbu = layout.dbu
    frame = level.outline
    if args.window:
        x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
        frame = frame & db.DBox(x1, y1, x2, y2).to_itype(dbu)
    area_base = db.Region(frame) & db.Region(level.outline)
    nofill_all = level.shapes([NO_METAL_FILL])
    filler = Filler(level, frame, args.threads)

    requested = args.layers
    unknown = [name for name in requested if name != "Activ" and name not in METALS]
    if unknown:
        fail(f"unknown layers {unknown}")
    results = []
    for name in [name for name in ["Activ"] + list(METALS) if name in requested]:
        # Partitions keep every layer of theirs but TopMetal2, which they hold none of
        area = area_base - level.block_boxes if name != "TopMetal2" else area_base
        if name == "Activ":
            activ, gatpoly = fill_activ(level, filler, area)
            results.append(("Activ", ACTIV_FILL["layer"], activ))
            results.append(("GatPoly", GATPOLY_FILL["layer"], gatpoly))
        else:
            fill = fill_metal(level, filler, name, layers, clocks, area, nofill_all)
            results.append((name, (layers[name]["layer"], layers[name]["fill"]), fill))

    # Fill goes into the level's own cell as plain shapes
    outline_area = level.outline.area() * dbu * dbu
    print(f"{'layer':<10} {'pieces':>9} {'fill um2':>12} {'of outline':>10}")
    for name, (number, datatype), region in results:
        pieces = insert_sorted(level.top, layout.layer(number, datatype), region)
        area = region.area() * dbu * dbu
        print(f"{name:<10} {pieces:>9} {area:>12.0f} {100 * area / outline_area:>9.2f}%")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: written in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
