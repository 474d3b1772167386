"""Write three small layouts that the strict antenna check must judge.

Each holds one gate (GatPoly over Activ, 0.13 x 1.0 um) whose poly is contacted to Metal1 beside
the gate, and 50 um2 of metal on its net, a ratio of about 385 against the kit's 200:

  plate.gds       the metal on Metal1, no diode: must fail
  late_diode.gds  the metal on Metal1, and an N+ diode that only Metal2 joins: must fail, since
                  the diode does not protect the gate while Metal1 is etched
  diode.gds       the metal on Metal1, and the diode joined on Metal1: must pass

Run with the klayout module: python antenna_cases.py OUTPUT_FOLDER
The layouts are generated; nothing here is taken from the kit.
"""

import os
import sys

import klayout.db as kdb

# layer numbers of the kit's layer table (Activ, GatPoly, Cont, Metal1, Metal2, Via1)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))


def case(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    # the gate: poly crossing an active strip, its end widened and contacted off the active area
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(top, layout, GATPOLY, 0.435, -0.2, 0.565, 1.6)
    box(top, layout, GATPOLY, 0.35, 1.3, 0.65, 1.6)
    box(top, layout, CONT, 0.42, 1.37, 0.58, 1.53)
    box(top, layout, METAL1, 0.35, 1.3, 0.65, 1.6)
    # the plate on Metal1, 5 x 10 um, joined to the contact pad
    box(top, layout, METAL1, 0.35, 1.5, 5.35, 11.6)
    if diode is None:
        pass
    else:
        # an N+ diode of 1 x 1 um, contacted to a Metal1 pad
        box(top, layout, ACTIV, 10.0, 0.0, 11.0, 1.0)
        box(top, layout, CONT, 10.42, 0.42, 10.58, 0.58)
        box(top, layout, METAL1, 10.3, 0.3, 10.7, 0.7)
        if diode == "metal1":
            box(top, layout, METAL1, 5.35, 0.3, 10.7, 0.7)
            box(top, layout, METAL1, 5.0, 0.3, 5.35, 1.7)
        else:
            # joined through Via1 and Metal2 alone
            box(top, layout, VIA1, 10.405, 0.405, 10.595, 0.595)
            box(top, layout, VIA1, 4.905, 11.005, 5.095, 11.195)
            box(top, layout, METAL2, 4.8, 0.3, 10.7, 0.7)
            box(top, layout, METAL2, 4.8, 0.3, 5.2, 11.3)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    case(os.path.join(folder, "plate.gds"), None)
    case(os.path.join(folder, "late_diode.gds"), "metal2")
    case(os.path.join(folder, "diode.gds"), "metal1")


if __name__ == "__main__":
    main()
