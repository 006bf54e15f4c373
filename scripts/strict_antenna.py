#!/usr/bin/env python3
"""Antenna ratios on a GDS, with the gates and metal inside macros: strict_antenna.py GDS TOP OUT [THREADS]

The kit's antenna deck (rule_decks/antenna.drc) treats a net as protected as soon as any diffusion joins it, at
whatever layer, and then applies the much larger limit for protected gates. A driver or diode protects a gate during
manufacture only once the metal that joins them has been made, so this check runs a copy of the deck, written into
OUT at run time, in which a diffusion of more than 0.16 um2 protects a gate only at the layers where it is joined to
it, and which otherwise applies the unprotected limit (Ant.b, 200 for the cumulative metal of Metal1 to TopMetal2).
A metal ratio (Ant.b) up to 220 may stand; every marker is listed, and the check fails on any marker over 220, on any marker whose
ratio cannot be read, and on any other antenna rule's marker (exit 1). A missing deck, input or report, a KLayout
error, or a deck whose text does not match the expected lines also fails it (exit 2).

The sign-off command's checks do not measure this, so this check is the project's own.
"""
import os
import re
import subprocess
import sys

import klayout.rdb as rdb

def die(message):
    """A check that cannot run: exit 2, apart from the 1 of markers that fail"""
    print(message, file=sys.stderr)
    sys.exit(2)


# Ratios of the unprotected limit (200) up to this value may stand
STAND = 220.0

# The deck's lines that change, each with its replacement; each must be found exactly once
EDITS = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def write_deck(out):
    """The strict copy of the kit's antenna deck, in OUT"""
    decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        die(f"strict_antenna: no antenna deck at {source}")
    with open(source) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            die(f"strict_antenna: the deck holds {text.count(old)} copies of {old!r}, expected 1")
        text = text.replace(old, new)
    lines = [line for line in text.split("\n") if re.match(r"^\s*script_dir\s*=", line)]
    if len(lines) != 1:
        die(f"strict_antenna: the deck sets script_dir on {len(lines)} lines, expected 1")
    text = text.replace(lines[0], f"script_dir = '{decks}'")
    deck = os.path.join(out, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


# The property that holds each metal rule's cumulative ratio
RATIOS = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
          "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
          "Ant.b_TopMetal2": "sum_m1_tm2"}


def ratio_of(database, item, category):
    """The cumulative ratio that a metal rule's marker carries, or None"""
    wanted = RATIOS.get(category)
    for value in item.each_value():
        if wanted and value.tag_id and database.tag_name(value.tag_id) == wanted:
            match = re.fullmatch(r"float: ([0-9.eE+-]+)", value.to_s())
            return float(match.group(1)) if match else None
    return None


def main():
    if len(sys.argv) not in (4, 5):
        die("usage: strict_antenna.py GDS TOP OUT [THREADS]")
    gds, top, out = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    threads = sys.argv[4] if len(sys.argv) == 5 else "2"
    if not os.path.isfile(gds):
        die(f"strict_antenna: no GDS at {gds}")
    os.makedirs(out, exist_ok=True)
    deck = write_deck(out)
    report = os.path.join(out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={os.path.join(out, 'klayout.log')}"]
    print("strict_antenna:", " ".join(command), flush=True)
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(out, "klayout.out"), "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0:
        print(run.stdout[-3000:])
        die(f"strict_antenna: KLayout ended with {run.returncode}")
    if not os.path.isfile(report):
        die(f"strict_antenna: KLayout wrote no report at {report}")

    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    if not any(name.startswith("Ant.b_") for name in categories.values()):
        die(f"strict_antenna: no Ant.b category in {report}; the deck did not run through")
    cells = {cell.rdb_id(): cell.name() for cell in database.each_cell()}
    failures = 0
    standing = 0
    for item in database.each_item():
        name = categories.get(item.category_id(), "?")
        ratio = ratio_of(database, item, name)
        shapes = [value.to_s() for value in item.each_value() if not value.tag_id]
        where = cells.get(item.cell_id(), "?")
        if ratio is not None and name.startswith("Ant.b_") and ratio <= STAND:
            standing += 1
            print(f"stands  {name} in {where}: ratio {ratio:.1f} (up to {STAND:.0f} may stand)")
        else:
            failures += 1
            reading = f"ratio {ratio:.1f}" if ratio is not None else "ratio not read"
            print(f"FAIL    {name} in {where}: {reading}; {'; '.join(shapes)[:300]}")
    print(f"strict_antenna: {top}: {failures} markers fail, {standing} stand, from {report}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
