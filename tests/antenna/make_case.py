#!/usr/bin/env python3
"""Writes a small layout for the strict antenna check: one gate whose poly climbs to a Metal1 plate.

Cases:
  plate       no diffusion on the net: the plate's ratio fails on Metal1
  high_diode  a diode that only Metal2 joins to the plate: the kit's deck counts it from the start and passes,
              the strict check fails on Metal1
  low_diode   a diode that the plate's own Metal1 joins: passes
The gate is 0.13 by 0.5 um (0.065 um2) and the plate 20 by 1 um, a ratio of about 310 against 200.
"""
import argparse

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", choices=["plate", "high_diode", "low_diode"])
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dtp")
    # transistor: diffusion 1 by 0.5 um, poly across it, and a poly pad with a contact above
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(top, layout, GATPOLY, 0.435, -0.2, 0.565, 1.3)
    box(top, layout, GATPOLY, 0.35, 1.0, 0.65, 1.3)
    box(top, layout, CONT, 0.42, 1.07, 0.58, 1.23)
    # the plate on Metal1, from the contact eastwards
    box(top, layout, METAL1, 0.35, 1.0, 20.35, 2.0)
    if args.case != "plate":
        # a diode: a diffusion of 1 by 1 um with a contact and a Metal1 pad, 3 um below the plate's east end
        box(top, layout, ACTIV, 19.0, -3.0, 20.0, -2.0)
        box(top, layout, CONT, 19.42, -2.58, 19.58, -2.42)
        if args.case == "low_diode":
            box(top, layout, METAL1, 19.3, -2.7, 19.7, 2.0)
        else:
            box(top, layout, METAL1, 19.3, -2.7, 19.7, -2.0)
            box(top, layout, VIA1, 19.41, -2.49, 19.59, -2.31)
            box(top, layout, VIA1, 19.41, 1.41, 19.59, 1.59)
            box(top, layout, METAL2, 19.3, -2.6, 19.7, 1.7)
    layout.write(args.output)


if __name__ == "__main__":
    main()
