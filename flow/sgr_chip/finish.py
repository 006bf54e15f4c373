# sgr_chip seal ring and fill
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

# Metal fill over the block, where the kit's fill pattern finds little room between the block's wires. Each layer
# is kept 0.42 um off its drawn, pin, slit, no-fill and kit fill shapes and 1.0 um off TRANS, the kit's fill
# spacings. Boxes sit 0.21 um inside their tiles, so tiles that abut give the 0.42 um between fill boxes, and a
# keep-out sized by 0.21 um gives the 0.42 um to metal. Boxes stay within the rule's 1 to 5 um. Bars come before
# small squares, since the free room between routes runs in strips along the preferred direction.
BLOCK_FILL_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
BLOCK_FILL_KEEPOUT = (0, 2, 22, 23, 24)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
BLOCK_TILES = [(5.0, 5.0), (2.0, 5.0), (5.0, 2.0), (1.0, 5.0), (5.0, 1.0), (2.0, 2.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]
FILL_INSET_UM = 0.21
FILL_WINDOW_UM = 100.0

# The SRAMs' bit-cell views are empty in the kit's GDS, so the fill stays off the macros on the layers that their
# abstracts block (Metal1 to Metal4)
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_LAYERS = ("Metal2", "Metal3", "Metal4")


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


# Fill a region with tiles, the largest first and smaller ones in what is left. Polygons that take no tile of a
# size come back apart from the remains of those that do, and both go on to the next size.
def fill_tiles(cell, region, tiles):
    for tile, width, height in tiles:
        remains = pya.Region()
        unfilled = pya.Region()
        tile_box = pya.DBox(0, 0, width + 2 * FILL_INSET_UM, height + 2 * FILL_INSET_UM)
        cell.fill_region(region, tile.cell_index(), tile_box.to_itype(cell.layout().dbu), None, remains,
                         pya.Vector(), unfilled)
        region = remains + unfilled


# Fill one metal layer over the block, around everything that the block and the kit's fill already hold there
def block_fill(layout, block_name, name, output):
    top = layout.top_cell()
    blocks = [instance for instance in top.each_inst() if instance.cell.name == block_name]
    if len(blocks) != 1:
        raise RuntimeError(f"expected one instance of {block_name} in {top.name}, found {len(blocks)}")
    block = blocks[0]
    inset = microns(layout, FILL_INSET_UM)
    trans = pya.Region(top.begin_shapes_rec(layout.layer(*TRANS)))
    no_fill = pya.Region(top.begin_shapes_rec(layout.layer(*NO_METAL_FILL)))
    macros = pya.Region()
    for instance in block.cell.each_inst():
        if instance.cell.name.startswith(MACRO_PREFIX):
            macros.insert(instance.bbox().transformed(block.trans))
    print(f"{macros.count()} macros in {block_name}")

    fill = pya.Layout()
    fill.dbu = layout.dbu
    cell = fill.create_cell(top.name)
    number = BLOCK_FILL_LAYERS[name]
    tiles = []
    for width, height in BLOCK_TILES:
        tile = fill.create_cell(f"sgr_fill_{name}_{width:g}x{height:g}")
        tile.shapes(fill.layer(number, 22)).insert(
            pya.DBox(FILL_INSET_UM, FILL_INSET_UM, FILL_INSET_UM + width, FILL_INSET_UM + height))
        tiles.append((tile, width, height))
    keepout_layers = [layout.layer(number, datatype) for datatype in BLOCK_FILL_KEEPOUT]
    blocked = trans.sized(microns(layout, 1.0) - inset) + no_fill
    if name in MACRO_LAYERS:
        blocked += macros

    # Work in windows, so that each free region stays small. Fill keeps 0.21 um inside every window, which gives
    # 0.42 um between the boxes of two windows.
    step = microns(layout, FILL_WINDOW_UM)
    bounds = block.bbox()
    for x in range(bounds.left, bounds.right, step):
        for y in range(bounds.bottom, bounds.top, step):
            window = pya.Box(x, y, min(x + step, bounds.right), min(y + step, bounds.top))
            keepout = pya.Region()
            for index in keepout_layers:
                keepout.insert(top.begin_shapes_rec_touching(index, window.enlarged(inset, inset)))
            region = pya.Region(window) - keepout.sized(inset) - blocked
            fill_tiles(cell, region, tiles)
        print(f"{name}: filled up to x = {min(x + step, bounds.right) * layout.dbu:.0f} um")
    shapes = pya.Region(cell.begin_shapes_rec(fill.layer(number, 22)))
    print(f"{name}: {shapes.count()} fill boxes, {shapes.area() * fill.dbu ** 2 / 1e6:.3f} mm2, "
          f"{100.0 * shapes.area() / bounds.area():.1f}% of the block")

    # Drop the tiles that found no room and flatten the rest, so that the file has one top cell
    for tile, width, height in tiles:
        if tile.parent_cells() == 0:
            fill.delete_cell(tile.cell_index())
    cell.flatten(True)
    fill.write(output)
    print(f"wrote {output}")


def merge_fill(layout, filled_paths, output):
    top = layout.top_cell()
    count = 0
    for filled_path in filled_paths.split():
        filled = read(filled_path)
        source = filled.cell(top.name)
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            shapes = pya.Region(source.begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
            count += shapes.count()
            print(f"{info.layer}/{info.datatype}: {shapes.count()} fill shapes from {filled_path}")
    layout.write(output)
    print(f"wrote {output} with {count} fill shapes")


layout = read(input)  # noqa: F821 (set by -rd)
if step == "seal":  # noqa: F821
    add_seal_ring(layout, die_box(def_file, layout.dbu))  # noqa: F821
    layout.write(output)  # noqa: F821
elif step == "fill":
    device_fill(layout, output)  # noqa: F821
elif step == "metal":
    block_fill(layout, block, layer, output)  # noqa: F821
elif step == "merge":
    merge_fill(layout, filled, output)  # noqa: F821
else:
    raise RuntimeError(f"unknown step {step}")
