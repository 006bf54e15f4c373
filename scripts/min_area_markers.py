#!/usr/bin/env python3
# Merged metal area under minimum-area markers
#
# Usage: min_area_markers.py BLOCK_GDS MARKERS.lyrdb X_OFFSET Y_OFFSET
#
# The kit's extra rules run at the chip level also mark shapes inside the block. For each M2.d to M5.d marker, this
# merges the block's metal of that layer around the marker, flat, and prints the area of the merged polygon that the
# marker touches, so that a marker on a shape under 0.144 um2 can be told from one on a larger shape.

import collections
import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M2.d": 10, "M3.d": 30, "M4.d": 50, "M5.d": 67}
LIMIT_UM2 = 0.144

gds, markers, x_offset, y_offset = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
report = rdb.ReportDatabase("markers")
report.load(markers)
names = {category.rdb_id(): category.name() for category in report.each_category()}

areas = collections.defaultdict(list)
for item in report.each_item():
    rule = names[item.category_id()]
    if rule not in LAYERS:
        continue
    for value in item.each_value():
        if value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_box():
            box = value.box()
        else:
            sys.exit(f"{rule}: marker value of an unread kind: {value}")
        box = box.moved(-x_offset, -y_offset)
        layer = layout.layer(LAYERS[rule], 0)
        merged = db.Region(top.begin_shapes_rec_touching(layer, box.enlarged(3, 3).to_itype(layout.dbu))).merged()
        marker = db.Region(box.to_itype(layout.dbu))
        touched = [polygon.area() * layout.dbu ** 2 for polygon in merged.each() if db.Region(polygon).interacting(marker).count()]
        if not touched:
            sys.exit(f"{rule}: no {rule[:2]} shape under the marker at {box}")
        areas[rule].append(max(touched))

if not areas:
    sys.exit("no minimum-area marker read")
failed = 0
for rule, values in sorted(areas.items()):
    below = sum(1 for area in values if area < LIMIT_UM2)
    failed += below
    print(f"{rule}: {len(values)} markers, smallest merged area {min(values):.4f} um2, {below} under {LIMIT_UM2} um2")
sys.exit(1 if failed else 0)
