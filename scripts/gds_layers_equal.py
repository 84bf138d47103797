# klayout -b -r scripts/gds_layers_equal.py -rd layers=Via3,Metal4 -rd before=A.gds -rd after=B.gds
# Compares two streams on the named layers of the kit, every datatype of each (drawing, pin, fill, no-fill and
# the rest), flattened from the top cell. A layer passes when the XOR of its shapes is empty; a missing file,
# an unknown layer name or a stream without a single top cell fails.
import sys

import pya

# the kit's GDS numbers of the layers that a metal-only change must keep
NUMBERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66,
    "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print("FAIL cannot read %s: %s" % (path, error))
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print("FAIL %s has %d top cells" % (path, len(tops)))
        sys.exit(1)
    return layout, tops[0]


def region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


names = [name for name in layers.split(",") if name]
unknown = [name for name in names if name not in NUMBERS]
if unknown or not names:
    print("FAIL unknown layers: %s" % (", ".join(unknown) or "none named"))
    sys.exit(1)
old_layout, old_top = load(before)
new_layout, new_top = load(after)
if old_layout.dbu != new_layout.dbu:
    print("FAIL database units differ: %g and %g" % (old_layout.dbu, new_layout.dbu))
    sys.exit(1)

misses = 0
for name in names:
    number = NUMBERS[name]
    datatypes = sorted({info.datatype for layout in (old_layout, new_layout) for info in layout.layer_infos()
                        if info.layer == number})
    counts = []
    differing = []
    for datatype in datatypes:
        old = region(old_layout, old_top, number, datatype)
        new = region(new_layout, new_top, number, datatype)
        xor = old ^ new
        counts.append("%d/%d %d" % (number, datatype, old.count()))
        if not xor.is_empty():
            differing.append("%d/%d: %d shapes before, %d after, XOR area %.3f um2"
                             % (number, datatype, old.count(), new.count(), xor.area() * old_layout.dbu ** 2))
    if not datatypes:
        print("MISS %s: no shapes on layer %d in either stream" % (name, number))
        misses += 1
    elif differing:
        print("MISS %s: %s" % (name, "; ".join(differing)))
        misses += 1
    else:
        print("ok   %s: equal (%s shapes by datatype)" % (name, ", ".join(counts)))
print("%s layers %s: %d of %d equal" % ("FAIL" if misses else "PASS", ",".join(names), len(names) - misses,
                                        len(names)))
sys.exit(1 if misses else 0)
