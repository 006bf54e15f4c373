# Chip pinout from its database
import sys
import textwrap
from pathlib import Path

import odb

SIDES = ("north", "east", "south", "west")
DIRECTIONS = {"PAD_INPUT": "INPUT", "PAD_OUTPUT": "OUTPUT"}
SUPPLY_KINDS = {"POWER": "power", "GROUND": "ground"}


def fail(message):
    print(f"pinout.py: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: openroad -python -exit scripts/pinout.py DATABASE OUTPUT.rst")
database, output = Path(sys.argv[1]), Path(sys.argv[2])
if not database.is_file():
    fail(f"missing {database}")

# Read the database
print(f"reading {database}", flush=True)
db = odb.read_db(odb.dbDatabase.create(), str(database))
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / units


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Split the pad ring into pads and bond pads; spacers, corners and fillers are left out
pads, bonds = [], []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if kind == "COVER" and inst.getMaster().getName().startswith("bondpad"):
        bonds.append(inst)
    elif kind.startswith("PAD") and kind != "PAD_SPACER":
        pads.append(inst)
    elif kind == "COVER":
        fail(f"cannot classify cover cell {inst.getName()} ({inst.getMaster().getName()})")
if not pads:
    fail(f"no pad cells in {database}")
print(f"{len(pads)} pads, {len(bonds)} bond pads", flush=True)


# Side of a pad: the die edge that it is nearest to, with its long side across that edge
def side_of(inst):
    box = inst.getBBox()
    gaps = {
        "north": die.yMax() - box.yMax(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
    }
    ranked = sorted(gaps, key=gaps.get)
    side = ranked[0]
    across = box.getDY() > box.getDX() if side in ("north", "south") else box.getDX() > box.getDY()
    if gaps[side] == gaps[ranked[1]] or not across:
        fail(f"cannot tell the side of pad {inst.getName()} at ({microns(box.xMin())}, {microns(box.yMin())})")
    return side


# Bond pad of a pad: the one between the pad and its die edge, level with the pad
def bond_of(inst, side):
    box = inst.getBBox()
    found = []
    for bond in bonds:
        outline = bond.getBBox()
        x, y = centre(outline)
        if side in ("north", "south"):
            level = box.xMin() <= x <= box.xMax()
            if side == "north":
                outside = outline.yMin() >= box.yMax() - outline.getDY()
            else:
                outside = outline.yMax() <= box.yMin() + outline.getDY()
        else:
            level = box.yMin() <= y <= box.yMax()
            if side == "east":
                outside = outline.xMin() >= box.xMax() - outline.getDX()
            else:
                outside = outline.xMax() <= box.xMin() + outline.getDX()
        if level and outside:
            found.append(bond)
    if len(found) != 1:
        fail(f"pad {inst.getName()} has {len(found)} bond pads beside it, not one")
    return found[0]


# Signal, direction and supply net of a pad
def signal_of(inst):
    master = inst.getMaster()
    kind = master.getType()
    if kind in DIRECTIONS:
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm else None
        if net is None:
            fail(f"signal pad {inst.getName()} ({master.getName()}) has no net on its pad pin")
        ports = list(net.getBTerms())
        if len(ports) != 1:
            fail(f"pad {inst.getName()} drives {len(ports)} ports on net {net.getName()}, not one")
        port = ports[0]
        if port.getIoType() != DIRECTIONS[kind]:
            fail(f"pad {inst.getName()} is a {master.getName()} but its port {port.getName()} is {port.getIoType()}")
        bond = bond_of(inst, side_of(inst)).getBBox()
        for pin in port.getBPins():
            for box in pin.getBoxes():
                x, y = centre(box)
                if not (bond.xMin() <= x <= bond.xMax() and bond.yMin() <= y <= bond.yMax()):
                    fail(f"port {port.getName()} has a pin off the bond pad of {inst.getName()}")
        return port.getName(), DIRECTIONS[kind].lower()
    if kind == "PAD_POWER":
        bond = bond_of(inst, side_of(inst))
        net = bond.findITerm("pad").getNet()
        if net is None or net.getSigType() not in SUPPLY_KINDS:
            fail(f"supply pad {inst.getName()} has no supply net on its bond pad")
        # The kit names each supply pad after the supply that it bonds out (sg13g2_IOPadIOVdd for IOVDD)
        if not master.getName().lower().endswith("pad" + net.getName().lower()):
            fail(f"supply pad {inst.getName()} is a {master.getName()} but its bond pad carries {net.getName()}")
        return net.getName(), SUPPLY_KINDS[net.getSigType()]
    fail(f"cannot classify pad {inst.getName()}: {master.getName()} is of class {kind}")


# Classify every pad, and number them clockwise from the north-west corner
rows = {side: [] for side in SIDES}
for inst in pads:
    side = side_of(inst)
    bond = bond_of(inst, side)
    signal, direction = signal_of(inst)
    x, y = centre(bond.getBBox())
    rows[side].append({
        "instance": inst.getName(),
        "cell": inst.getMaster().getName(),
        "signal": signal,
        "direction": direction,
        "x": microns(x),
        "y": microns(y),
    })
order = {"north": lambda row: row["x"], "east": lambda row: -row["y"], "south": lambda row: -row["x"], "west": lambda row: row["y"]}
number = 0
for side in SIDES:
    rows[side].sort(key=order[side])
    for row in rows[side]:
        number += 1
        row["number"] = number
    print(f"{side}: {len(rows[side])} pads", flush=True)
used = [row for side in SIDES for row in rows[side]]
if len(bonds) != len(used):
    fail(f"{len(bonds)} bond pads for {len(used)} pads")
signals = [row["signal"] for row in used if row["direction"] in ("input", "output")]
if len(signals) != len(set(signals)):
    fail("a signal has more than one pad")

# Count the pads of each kind by side
supplies = sorted({row["signal"] for row in used if row["direction"] not in ("input", "output")})
columns = ["signal"] + supplies


def count(side, column):
    if column == "signal":
        return sum(row["direction"] in ("input", "output") for row in rows[side])
    return sum(row["signal"] == column for row in rows[side])


def table(header, body):
    cells = [[str(cell) for cell in line] for line in [header] + body]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells[1:]]
    return lines + [border, ""]


# Write the document
width, height = microns(die.dx()), microns(die.dy())
bond_size = bonds[0].getBBox()
text = [
    f".. Generated by scripts/pinout.py from {database.parent.name}/{database.name} (make pinout). Do not edit.",
    "",
    "Pinout",
    "======",
    "",
    textwrap.fill(
        f"The sgr_chip die is {width:.2f} x {height:.2f} um and carries {len(used)} pads, {len(signals)} of them for"
        f" signals and the rest for the supplies {', '.join(supplies)}. Every pad has a"
        f" {microns(bond_size.getDX()):g} x {microns(bond_size.getDY()):g} um bond pad"
        f" ({bonds[0].getMaster().getName()}) between the pad and the die edge. Positions are the bond pads' centres in"
        " um from the die's lower-left corner, seen from above. A signal's direction is that of the chip's port, and a"
        " supply pad is listed with the net that its bond pad carries.", 100),
    "",
    textwrap.fill(
        "Pads are numbered clockwise from the north-west corner: north from west to east, east from north to south,"
        " south from east to west and west from south to north.", 100),
    "",
]
text += table(["Side", "Pads"] + [column.capitalize() if column == "signal" else column for column in columns],
              [[side.capitalize(), len(rows[side])] + [count(side, column) for column in columns] for side in SIDES]
              + [["Total", len(used)] + [sum(count(side, column) for side in SIDES) for column in columns]])
for side in SIDES:
    title = f"{side.capitalize()} side"
    text += [title, "-" * len(title), ""]
    text += table(["Pad", "Signal", "Direction", "Pad cell", "Instance", "x (um)", "y (um)"],
                  [[row["number"], f"``{row['signal']}``", row["direction"], row["cell"], f"``{row['instance']}``",
                    f"{row['x']:.2f}", f"{row['y']:.2f}"] for row in rows[side]])
output.write_text("\n".join(text).rstrip() + "\n")
print(f"wrote {output}: {len(used)} pads, {len(signals)} signals")
