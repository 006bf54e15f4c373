#!/usr/bin/env python3
"""Write the antenna check's test layouts: antenna_cases.py OUT

Each GDS holds one NMOS gate (Activ 2 x 1 um crossed by GatPoly 0.13 um wide, gate area 0.13 um2) whose poly pad is
contacted to Metal1, and the metal named by the case. Generated at test time; the expected outcome of each case is in
scripts/strict_antenna_selftest.sh.

  small         a 1 x 1 um Metal1 plate on the gate: ratio about 8, passes
  plate         a 20 x 20 um Metal1 plate on the gate: ratio about 3,000 on Metal1, fails
  diode_below   a 20 x 20 um Metal2 plate on the gate, and a 1 x 1 um diffusion joined to the gate on Metal1: passes
  diode_above   the same plate, and the diffusion joined to it only through Metal3: fails on Metal2, which the
                kit's deck passes, since it counts the diffusion whatever layer joins it
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def case(name, out):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x0, y0, x1, y1))

    # The gate, its poly pad above the active area, and a contact from the pad to Metal1
    box("Activ", 0, 0, 2, 1)
    box("GatPoly", 0.935, -0.3, 1.065, 1.6)
    box("GatPoly", 0.75, 1.6, 1.25, 2.1)
    box("Cont", 0.92, 1.77, 1.08, 1.93)
    if name == "small":
        box("Metal1", 0.5, 1.35, 1.5, 2.35)
    elif name == "plate":
        box("Metal1", -9, 1.7, 11, 21.7)
    else:
        # A short Metal1 pad on the contact, and a via up to the Metal2 plate
        box("Metal1", 0.8, 1.7, 1.2, 2.0)
        box("Via1", 0.905, 1.755, 1.095, 1.945)
        box("Metal2", -9, 1.7, 11, 21.7)
        # The diffusion, 1 x 1 um, 4 um left of the gate, with a contact and a Metal1 pad
        box("Activ", -4, 0, -3, 1)
        box("Cont", -3.58, 0.42, -3.42, 0.58)
        box("Metal1", -3.7, 0.3, -3.3, 0.7)
        if name == "diode_below":
            box("Metal1", -3.7, 0.3, 1.2, 0.7)
            box("Metal1", 0.8, 0.3, 1.2, 2.0)
            # Kept off the gate's active area: Metal1 on Metal1 only
        else:
            # Up from the diffusion's pad to Metal2 on its own island, then along Metal3 to the plate
            box("Via1", -3.595, 0.405, -3.405, 0.595)
            box("Metal2", -3.7, 0.3, -3.3, 0.7)
            box("Via2", -3.595, 0.405, -3.405, 0.595)
            box("Metal3", -3.7, 0.3, -3.3, 5.0)
            box("Via2", -3.595, 4.705, -3.405, 4.895)
    layout.write(os.path.join(out, f"{name}.gds"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_cases.py OUT")
    os.makedirs(sys.argv[1], exist_ok=True)
    for name in ("small", "plate", "diode_below", "diode_above"):
        case(name, sys.argv[1])


if __name__ == "__main__":
    main()
