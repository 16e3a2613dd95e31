#!/usr/bin/env python3
"""A small GDS with one antenna fault that only the strict antenna check sees.

An inverter's input A carries a 500 um Metal1 line, over 500 times its gate
area, and a diode cell joins the line only through Metal2. The kit's deck
counts that diode for the whole net and holds it to the protected limit, so
it passes; counted from the metal that joins it, the diode comes after the
Metal1 etch, and the strict check must report the Metal1 ratio (Ant.b).

Run with the Python that has the klayout module: antenna_fixture.py
STDCELL_GDS OUT_GDS. The cells are copied from the kit's GDS when it runs.
"""
import sys

import klayout.db as db

# IHP SG13G2 drawing layers
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def main():
    stdcell_gds, out_gds = sys.argv[1:3]
    kit = db.Layout()
    kit.read(stdcell_gds)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("antenna_fault")
    for name, x in (("sg13g2_inv_1", 0.0), ("sg13g2_antennanp", 10.08)):
        source = kit.cell(name)
        if source is None:
            sys.exit(f"antenna_fixture: no cell {name} in {stdcell_gds}")
        cell = layout.create_cell(name)
        cell.copy_tree(source)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, 0.0))))
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)
    # The long line on the inverter's input pin (A at 0.31..0.625, 1.52..1.85)
    top.shapes(m1).insert(db.DBox(-500.0, 1.55, 0.55, 1.82))
    # The diode's pin (A at 0.405..1.05, 0.57..1.16 in its cell) up to Metal2
    top.shapes(v1).insert(db.DBox(10.63, 0.77, 10.82, 0.96))
    # Metal2 west to a point of the line, and down to it
    top.shapes(m2).insert(db.DBox(-5.2, 0.72, 10.87, 1.01))
    top.shapes(m2).insert(db.DBox(-5.2, 0.72, -4.91, 1.87))
    top.shapes(v1).insert(db.DBox(-5.15, 1.59, -4.96, 1.78))
    layout.write(out_gds)


if __name__ == "__main__":
    main()
