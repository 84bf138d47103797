# klayout -n sg13g2 -zz -r scripts/gds_metal_fill.py -rd macros=A.lym,B.lym -rd output=OUT.gds IN.gds
import math
import pya

for macro in macros.split(","):
    pya.Macro(macro).run()
layout = pya.CellView.active().layout()
top = layout.top_cell()

# gap fill
# the kit's fixed grid misses most of the gaps between routed wires, so 800 um windows in the core stay under the
# 25% of MFil.h. bars and squares are placed in those gaps in every 100 um tile of a window below 30% on the tile
# grid, with the keep-outs of the kit's macro, and the rest of the die is left as the kit filled it
tile = 100.0
window = 8
step = 4
target = 0.30
space = 0.42
trans_space = 1.0
sizes = [(1.0, 4.0), (4.0, 1.0), (1.0, 1.0)]


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, box, value, dbu, clip):
        self.values[(ix, iy)] = value.dup() if isinstance(value, pya.Region) else value


def starts(count):
    return sorted(set(list(range(0, count - window + 1, step)) + [count - window]))


die = top.bbox()
pitch = round(tile / layout.dbu)
columns = math.ceil(die.width() / pitch)
rows = math.ceil(die.height() / pitch)
tile_area = {}
for i in range(columns):
    for j in range(rows):
        box = pya.Box(die.left + i * pitch, die.bottom + j * pitch, die.left + (i + 1) * pitch, die.bottom + (j + 1) * pitch)
        tile_area[(i, j)] = (box & die).area()

# keep every tiling input in a variable, because the processor does not hold a reference to a region
inside = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).holes()

for name, number in (("Met2", 10), ("Met3", 30), ("Met4", 50), ("Met5", 67)):
    covered = Tiles()
    free = Tiles()
    processor = pya.TilingProcessor()
    processor.dbu = layout.dbu
    processor.input("inside", inside)
    processor.input("metal", layout, top.cell_index(), layout.layer(number, 0))
    processor.input("filler", layout, top.cell_index(), layout.layer(number, 22))
    processor.input("nofill", layout, top.cell_index(), layout.layer(number, 23))
    processor.input("slit", layout, top.cell_index(), layout.layer(number, 24))
    processor.input("trans", layout, top.cell_index(), layout.layer(26, 0))
    processor.input("nometfiller", layout, top.cell_index(), layout.layer(160, 0))
    processor.var("space", round(space / layout.dbu))
    processor.var("trans_space", round(trans_space / layout.dbu))
    processor.tile_size(tile, tile)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tiles(columns, rows)
    processor.tile_border(2 * trans_space, 2 * trans_space)
    processor.threads = 4
    processor.output("covered", covered)
    processor.output("free", free)
    processor.queue("""
        _output(covered, (((metal + filler) - slit) & _tile).area);
        var blocked = metal.sized(space) + filler.sized(space) + trans.sized(trans_space) + trans + nofill + slit + nometfiller;
        _output(free, (inside & _tile) - blocked)
    """)
    processor.execute("gap fill " + name)

    # windows below target
    low = set()
    for left in starts(columns):
        for bottom in starts(rows):
            block = [(i, j) for i in range(left, left + window) for j in range(bottom, bottom + window)]
            if sum(covered.values[key] for key in block) < target * sum(tile_area[key] for key in block):
                low.update(block)
    if not low:
        continue

    region = pya.Region()
    for key in low:
        region += free.values[key]
    region.merge()

    # arrays can only be deleted from an editable layout, so the fill is built in one and copied over
    scratch = pya.Layout(True)
    scratch.dbu = layout.dbu
    fill_layer = scratch.layer(number, 22)
    gap = round(space / layout.dbu)
    holder = scratch.create_cell(name + "_GAP_FILL")
    for width, height in sizes:
        shape = scratch.create_cell("%s_GAP_FILL_%gx%g" % (name, width, height))
        shape.shapes(fill_layer).insert(pya.DBox(0, 0, width, height))
        box = shape.bbox()
        rest = pya.Region()
        holder.fill_region_multi(region, shape.cell_index(), box, pya.Vector(box.width() + gap, 0),
                                 pya.Vector(0, box.height() + gap), pya.Vector(gap, gap), rest, pya.Box())
        region = rest
        if shape.parent_cells() == 0:
            shape.delete()

    # the enhanced fill picks its own origin for every part of a gap it splits off, so two parts can end up closer
    # than 0.42 um. arrays on both sides of such a space are taken out again
    boxes = pya.Region(holder.begin_shapes_rec(fill_layer))
    boxes.merged_semantics = False
    for pair in boxes.space_check(gap).each():
        for instance in list(holder.each_touching_inst(pair.bbox())):
            instance.delete()
    copy = layout.create_cell(holder.name)
    copy.copy_tree(holder)
    top.insert(pya.CellInstArray(copy.cell_index(), pya.Trans()))
    print("%s gap fill in %d tiles, %d arrays" % (name, len(low), copy.child_instances()))

layout.write(output)
