# sgr_chip seal ring and device-layer fill
import re
import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)

# Fill tiles in um, largest first, each an Activ box and a GatPoly bar beside it that never overlap. Tiles abut, so
# the margins to the tile's edges give 0.42 um between Activ boxes, 0.8 um between GatPoly bars and at least 0.42 um
# between the two layers. The large tile gives 43% Activ and 35% GatPoly, and the smaller ones take what is left.
TILES = [
    ((6.0, 10.0), (0.21, 0.21, 2.91, 9.79), (3.33, 0.4, 5.6, 9.6)),
    ((6.0, 5.0), (0.21, 0.21, 2.91, 4.79), (3.33, 0.4, 5.6, 4.6)),
    ((3.0, 5.0), (0.21, 0.21, 1.31, 4.79), (1.73, 0.4, 2.6, 4.6)),
]

# Distance of the fill from every cell's outline and from the seal ring's inner edge, a little over the largest
# spacing that the fill needs to a drawn shape (1.1 um)
CELL_MARGIN_UM = 1.2
SEAL_MARGIN_UM = 1.2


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


def microns(layout, value):
    return int(round(value / layout.dbu))


# Fill Activ and GatPoly in tiles inside the seal ring and off every cell. The kit's filler is too slow on this die,
# and the keep-out around each cell's outline keeps every device layer of the top cell off the cells.
def device_fill(layout, output):
    top = layout.top_cell()
    seal = pya.Region(top.shapes(layout.layer(*EDGE_SEAL)))
    seal.merge()
    if seal.is_empty():
        raise RuntimeError("no seal ring in the top cell: run the seal step first")
    region = seal.holes().sized(-microns(layout, SEAL_MARGIN_UM))
    print(f"inside the seal ring: {region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

    cells = pya.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    cells.merge()
    region -= cells.sized(microns(layout, CELL_MARGIN_UM))
    print(f"off {top.child_instances()} cells: {region.area() * layout.dbu ** 2 / 1e6:.3f} mm2 to fill")

    # Fill a layout of its own with the tiles, and flatten them into its top cell for the merge step
    fill = pya.Layout()
    fill.dbu = layout.dbu
    cell = fill.create_cell(top.name)
    for size, activ_box, gatpoly_box in TILES:
        tile = fill.create_cell(f"sgr_fill_{size[0]:g}x{size[1]:g}")
        tile.shapes(fill.layer(*ACTIV_FILL)).insert(pya.DBox(*activ_box))
        tile.shapes(fill.layer(*GATPOLY_FILL)).insert(pya.DBox(*gatpoly_box))
        left = pya.Region()
        cell.fill_region(region, tile.cell_index(), pya.DBox(0, 0, *size).to_itype(fill.dbu), None, left,
                         pya.Vector(), None)
        placed = sum(instance.size() for instance in cell.each_inst() if instance.cell_index == tile.cell_index())
        print(f"{size[0]:g} x {size[1]:g} um tiles: {placed}, {left.area() * fill.dbu ** 2 / 1e6:.3f} mm2 left")
        region = left
    cell.flatten(True)
    for layer in (ACTIV_FILL, GATPOLY_FILL):
        shapes = pya.Region(cell.shapes(fill.layer(*layer)))
        print(f"{layer[0]}/{layer[1]}: {shapes.count()} shapes, {shapes.area() * fill.dbu ** 2 / 1e6:.3f} mm2")
    fill.write(output)
    print(f"wrote {output}")


def merge_fill(layout, filled_path, output):
    top = layout.top_cell()
    filled = read(filled_path)
    count = 0
    for layer in (ACTIV_FILL, GATPOLY_FILL):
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
elif step == "fill":
    device_fill(layout, output)  # noqa: F821
elif step == "merge":
    merge_fill(layout, filled, output)  # noqa: F821
else:
    raise RuntimeError(f"unknown step {step}")
