# sgr_chip seal ring and device-layer fill
import re
import pya

NO_FILL = [(1, 23), (5, 23)]
FILL = [(1, 22), (5, 22)]
KEEPOUT_UM = 2.0


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def die_box(def_path, dbu):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    return pya.DBox(x0, y0, x1, y1).to_itype(dbu)


def add_seal_ring(layout, die):
    top = layout.top_cell()
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        raise RuntimeError("the SG13_dev library is missing: run KLayout with -n sg13g2 and KLAYOUT_PATH set")
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    width = die.width() * layout.dbu
    height = die.height() * layout.dbu
    # The cell's w runs up the die and its l across it
    variant = layout.add_pcell_variant(library, declaration.id(),
                                       {"w": f"{height - 2 * edge}u", "l": f"{width - 2 * edge}u"})
    instance = top.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))
    instance.flatten()
    layout.cleanup()
    print(f"seal ring of {width:.1f} x {height:.1f} um flattened into {top.name}")


# The kit's Activ and GatPoly filler takes far too long on the whole die. So the filler runs on a small layout that
# holds only the top cell's own shapes (the seal ring among them) and a keep-out box over every cell, and its shapes
# are then copied into the top cell, which also keeps every device layer off the cells.
def write_mask(layout, output):
    top = layout.top_cell()
    mask = pya.Layout()
    mask.dbu = layout.dbu
    cell = mask.create_cell(top.name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        cell.shapes(mask.layer(info.layer, info.datatype)).insert(top.shapes(index))
    keepout = pya.Region()
    for instance in top.each_inst():
        keepout.insert(instance.bbox())
    keepout.size(int(KEEPOUT_UM / layout.dbu))
    keepout.merge()
    for layer in NO_FILL:
        cell.shapes(mask.layer(*layer)).insert(keepout)
    mask.write(output)
    print(f"fill mask: {keepout.count()} keep-out polygons")


def merge_fill(layout, filled_path, output):
    top = layout.top_cell()
    filled = read(filled_path)
    count = 0
    for layer in FILL:
        shapes = pya.Region(filled.top_cell().begin_shapes_rec(filled.layer(*layer)))
        top.shapes(layout.layer(*layer)).insert(shapes)
        count += shapes.count()
        print(f"{layer[0]}/{layer[1]}: {shapes.count()} fill shapes")
    layout.write(output)
    print(f"wrote {output} with {count} device-layer fill shapes")


layout = read(input)  # noqa: F821 (set by -rd)
if step == "seal":  # noqa: F821
    add_seal_ring(layout, die_box(def_file, layout.dbu))  # noqa: F821
    layout.write(output)  # noqa: F821
elif step == "mask":
    write_mask(layout, output)  # noqa: F821
elif step == "merge":
    merge_fill(layout, filled, output)  # noqa: F821
else:
    raise RuntimeError(f"unknown step {step}")
