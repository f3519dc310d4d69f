#!/usr/bin/env python3
"""Picture of a whole die from its GDS, down to the cells inside the blocks and macros."""
import argparse
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

# Layer numbers of the IHP SG13G2 kit
ACTIV = db.LayerInfo(1, 0)
SRAM = db.LayerInfo(25, 0)
TOPMETAL1 = db.LayerInfo(126, 0)
TOPMETAL2 = db.LayerInfo(134, 0)

# A placed cell at least this wide and high (um) is a block or a macro. Each
# one is flattened once and copied to its placements, because a walk through
# every instance of the die took minutes where this takes seconds.
LARGE_CELL = 100.0

BACKGROUND = "#12161b"
MACRO_BACKDROP = "#232a3a"
BLOCK_CELLS = "#3f9e52"
TOP_CELLS = "#e3b53c"
MACRO_CELLS = "#5d6f96"
SRAM_ARRAY = "#3e6fd6"
TOPMETAL1_STRAPS = "#c9c2a4"
TOPMETAL2_STRAPS = "#f07a22"
BLOCK_FRAME = "#f2f2f2"
MACRO_FRAME = "#d5deef"


def rgb(color):
    return np.array([int(color[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32) / 255


class Picture:
    def __init__(self, layout, top, width):
        self.layout = layout
        self.die = top.bbox()
        self.step = -(-self.die.width() // width)
        self.width = width
        self.height = -(-self.die.height() // self.step)
        self.image = np.tile(rgb(BACKGROUND), (self.height, self.width, 1))
        self.store = db.DeepShapeStore()
        self.flat = {}
        self.trimmed_cells = {}

        smallest = round(LARGE_CELL / layout.dbu)
        self.large = {cell.cell_index() for cell in layout.each_cell()
                      if cell.cell_index() != top.cell_index() and not cell.bbox().empty()
                      and min(cell.bbox().width(), cell.bbox().height()) >= smallest}

        # Where each large cell sits in its parent
        self.children = {}
        for index in self.large:
            for parent in layout.cell(index).each_parent_inst():
                for trans in parent.child_inst().cell_inst.each_cplx_trans():
                    self.children.setdefault(parent.parent_cell_index(), []).append((index, trans))

        self.placements = []
        self.place(top.cell_index(), db.ICplxTrans(), 0)

    def place(self, index, trans, depth):
        self.placements.append((index, trans, depth))
        for child, child_trans in self.children.get(index, []):
            self.place(child, trans * child_trans, depth + 1)

    def boxes(self, depth):
        return [self.layout.cell(index).bbox().transformed(trans)
                for index, trans, level in self.placements if level == depth]

    def trimmed(self, index):
        """Copy of a cell without its large children, since a shape iterator
        that skips them still walks through them."""
        if index not in self.trimmed_cells:
            cell = self.layout.cell(index)
            copy = self.layout.create_cell(f"{cell.name}$picture")
            copy.copy_shapes(cell)
            copy.copy_instances(cell)
            large_instances = [parent.child_inst()
                               for child in set(copy.each_child_cell()) & self.large
                               for parent in self.layout.cell(child).each_parent_inst()
                               if parent.parent_cell_index() == copy.cell_index()]
            for instance in large_instances:
                instance.delete()
            self.trimmed_cells[index] = copy.cell_index()
        return self.layout.cell(self.trimmed_cells[index])

    def flat_region(self, index, layer):
        """Merged shapes of a cell on one layer, without its large children."""
        key = (index, layer)
        if key not in self.flat:
            shapes = self.trimmed(index).begin_shapes_rec(layer)
            region = db.Region()
            region.insert(db.Region(shapes, self.store).merged())
            self.flat[key] = region
        return self.flat[key]

    def window(self, box):
        """Pixel range that covers a box, clipped to the picture."""
        left = max(0, (box.left - self.die.left) // self.step)
        bottom = max(0, (box.bottom - self.die.bottom) // self.step)
        right = min(self.width, -(-(box.right - self.die.left) // self.step))
        top = min(self.height, -(-(box.top - self.die.bottom) // self.step))
        return left, bottom, right, top

    def coverage(self, info, first=0, last=None):
        """Fraction of each pixel covered by a layer in the placements from depth first to last."""
        covered = np.zeros((self.height, self.width), dtype=np.float32)
        layer = self.layout.find_layer(info)
        if layer is None:
            return covered
        for index, trans, depth in self.placements:
            if depth < first or (last is not None and depth > last):
                continue
            region = self.flat_region(index, layer)
            if region.is_empty():
                continue
            region = region.transformed(trans)
            left, bottom, right, top = self.window(region.bbox())
            if right <= left or top <= bottom:
                continue
            origin = db.Point(self.die.left + left * self.step, self.die.bottom + bottom * self.step)
            areas = region.rasterize(origin, db.Vector(self.step, self.step), right - left, top - bottom)
            covered[bottom:top, left:right] += np.array(areas, dtype=np.float32)
        return np.clip(covered / float(self.step * self.step), 0, 1)

    def paint(self, covered, color, opacity):
        alpha = np.clip(covered * opacity, 0, 1)[..., None]
        self.image = self.image * (1 - alpha) + rgb(color) * alpha

    def fill(self, boxes, color):
        mask = np.zeros((self.height, self.width), dtype=np.float32)
        for box in boxes:
            left, bottom, right, top = self.window(box)
            mask[bottom:top, left:right] = 1
        self.paint(mask, color, 1)

    def frame(self, boxes, color, thickness):
        mask = np.zeros((self.height, self.width), dtype=np.float32)
        for box in boxes:
            left, bottom, right, top = self.window(box)
            right, top = max(left + 1, right), max(bottom + 1, top)
            mask[bottom:bottom + thickness, left:right] = 1
            mask[top - thickness:top, left:right] = 1
            mask[bottom:top, left:left + thickness] = 1
            mask[bottom:top, right - thickness:right] = 1
        self.paint(mask, color, 1)


def write_png(path, image):
    """Indexed PNG of an RGB image, whose first row is the bottom of the die."""
    pixels = (np.clip(image[::-1], 0, 1) * 255 + 0.5).astype(np.uint8)
    height, width, _ = pixels.shape

    # Palette of the most used colours at 4 bits a channel, each entry the
    # mean of the pixels in its bin
    bins = ((pixels[..., 0] >> 4).astype(np.int32) << 8) | ((pixels[..., 1] >> 4) << 4) | (pixels[..., 2] >> 4)
    bins = bins.ravel()
    counts = np.bincount(bins, minlength=4096)
    sums = np.stack([np.bincount(bins, weights=pixels[..., channel].ravel(), minlength=4096)
                     for channel in range(3)], axis=1)
    used = np.flatnonzero(counts)
    means = sums[used] / counts[used, None]
    chosen = used[np.argsort(counts[used])[::-1][:256]]
    palette = sums[chosen] / counts[chosen, None]
    distance = ((means[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
    lookup = np.zeros(4096, dtype=np.uint8)
    lookup[used] = distance.argmin(axis=1)
    indices = lookup[bins].reshape(height, width)

    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), indices]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", (palette + 0.5).astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="cell to draw, the GDS's top cell by default")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1100, help="width in pixels")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"layout_picture: no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"layout_picture: {len(tops)} top cells in {args.gds}, give --top")
        top = tops[0]

    # The top's GDS before the merge holds the blocks as empty cells
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"layout_picture: empty cells placed in {top.name}: {' '.join(empty)}")

    # Blocks are placed in the top, macros in the blocks
    picture = Picture(layout, top, args.width)
    blocks = picture.boxes(1)
    macros = picture.boxes(2)
    if not blocks:
        sys.exit(f"layout_picture: no block of {LARGE_CELL:g} um or more placed in {top.name}")

    # Top's cells, the blocks' cells and the macros' own devices
    picture.fill(macros, MACRO_BACKDROP)
    block_cells = picture.coverage(ACTIV, 1, 1)
    for box in blocks:
        left, bottom, right, top_row = picture.window(box)
        if not block_cells[bottom:top_row, left:right].any():
            sys.exit(f"layout_picture: the block at {box.to_dtype(layout.dbu)} um holds no cells, only its outline")
    picture.paint(block_cells, BLOCK_CELLS, 1.6)
    picture.paint(picture.coverage(ACTIV, 0, 0), TOP_CELLS, 1.6)
    picture.paint(picture.coverage(ACTIV, 2), MACRO_CELLS, 1.2)
    picture.paint(picture.coverage(SRAM), SRAM_ARRAY, 0.9)

    # Upper metals, kept faint so that the cells show through the grid
    picture.paint(picture.coverage(TOPMETAL1), TOPMETAL1_STRAPS, 0.35)
    picture.paint(picture.coverage(TOPMETAL2), TOPMETAL2_STRAPS, 0.45)

    picture.frame(macros, MACRO_FRAME, 1)
    picture.frame(blocks, BLOCK_FRAME, 2)

    write_png(args.output, picture.image)
    print(f"{args.output}: {top.name}, {picture.width} x {picture.height} pixels, "
          f"{len(blocks)} blocks, {len(macros)} macros")


if __name__ == "__main__":
    main()
