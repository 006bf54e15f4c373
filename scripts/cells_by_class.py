# Cells of sgr_core by class

import os
import re
import sys

import odb

# Stages in flow order, each with the database that ends it
STAGES = [
    ("floorplan", "3_pdn.odb"),
    ("placement", "4_place.odb"),
    ("clock tree", "5_cts.odb"),
    ("global route", "6_1_grt.odb"),
    ("detailed route", "6_2_route.odb"),
    ("post-route repair", "6_final.odb"),
]


def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"cells_by_class: missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"cells_by_class: {path} holds no block")
    return block


def classify(inst, first_stage):
    name = inst.getName()
    master = inst.getMaster().getName()
    if inst.getMaster().isBlock():
        return "SRAM macros"
    if re.match(r"sg13g2_(fill|decap)_", master):
        return "fill and decap (not counted as cells)"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if name.startswith("spare_"):
        return "spare clusters"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"(clkbuf_|clkload|clock_slew_)", name):
        return "clock-tree buffers"
    if master.startswith("sg13g2_dlygate") or master.startswith("sg13g2_dlyg"):
        return "hold delay cells"
    if first_stage == "floorplan":
        return "synthesised logic"
    if first_stage == "placement":
        return "placement repair"
    if first_stage == "clock tree":
        return "clock-tree stage repair"
    if first_stage == "global route":
        return "global-route repair"
    return first_stage


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/cells_by_class.py BUILD/sgr_core")
    folder = sys.argv[1]

    # Name each cell by the stage whose database first holds it
    first_seen = {}
    final = None
    for stage, file_name in STAGES:
        path = f"{folder}/{file_name}"
        print(f"cells_by_class: reading {path}", file=sys.stderr)
        block = read_block(path)
        for inst in block.getInsts():
            first_seen.setdefault(inst.getName(), stage)
        final = block

    counts = {}
    areas = {}
    for inst in final.getInsts():
        group = classify(inst, first_seen[inst.getName()])
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (final.getDbUnitsPerMicron() ** 2)
        counts[group] = counts.get(group, 0) + 1
        areas[group] = areas.get(group, 0.0) + area

    print("class,cells,area_um2")
    cells = 0
    cell_area = 0.0
    for group in sorted(counts, key=lambda key: -counts[key]):
        print(f"{group},{counts[group]},{areas[group]:.1f}")
        if group not in ("SRAM macros", "fill and decap (not counted as cells)"):
            cells += counts[group]
            cell_area += areas[group]
    print(f"standard cells without fill and decap,{cells},{cell_area:.1f}")


main()
