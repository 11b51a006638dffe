# ============================================================================
# antenna_cases.py
# Planted antenna cases for the GDS antenna check
# ============================================================================

# Run as: $PYTHON_EXE antenna_cases.py OUTPUT.gds
#
# Writes a top cell "cases" with five sg13g2_inv_1 gates from the kit's cell
# GDS (gate area 0.2418 um2), 40 um apart, each with a plate of wire on its
# input A:
#
#   x =   0  over_m1        Metal1 plate of 100 um2, no diode: about 414
#   x =  40  diode_m1       the same plate with an sg13g2_antennanp joined
#                           to it on Metal1: protected
#   x =  80  diode_m3       Metal2 plate of 100 um2 through Via1, with an
#                           sg13g2_antennanp joined only through Metal3:
#                           about 414 on Metal2, which the kit's deck takes
#                           as protected since the net has a diode
#   x = 120  stands_m2      Metal2 plate of 50 um2: about 207
#   x = 160  over_m2        Metal2 plate of 55 um2: about 228
#
# The check must fail over_m1, diode_m3 and over_m2, list stands_m2 as
# standing, and pass diode_m1. The file is generated, not committed.

import os
import sys

import klayout.db as db

KIT = os.path.join(os.environ["PDK_ROOT"],
                   "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def main(output):
    layout = db.Layout()
    layout.read(KIT)
    top = layout.create_cell("cases")
    inv = layout.cell("sg13g2_inv_1").cell_index()
    diode = layout.cell("sg13g2_antennanp").cell_index()

    def place(cell, x, y):
        top.insert(db.CellInstArray(cell, db.Trans(db.Point(round(x * 1000), round(y * 1000)))))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(
            db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))

    def pin_stub(x):
        # A Metal1 strip from the input pin (0.31 to 0.625, 1.52 to 1.85)
        # out past the cell's west edge, clear of the supply rails and stubs
        box(METAL1, x - 1.1, 1.52, x + 0.45, 1.85)

    def via1(x, y):
        box(VIA1, x, y, x + 0.19, y + 0.19)
        box(METAL1, x - 0.05, y - 0.05, x + 0.24, y + 0.24)
        box(METAL2, x - 0.05, y - 0.05, x + 0.24, y + 0.24)

    def via2(x, y):
        box(VIA2, x, y, x + 0.19, y + 0.19)
        box(METAL2, x - 0.05, y - 0.05, x + 0.24, y + 0.24)
        box(METAL3, x - 0.05, y - 0.05, x + 0.24, y + 0.24)

    # over_m1
    place(inv, 0, 0)
    pin_stub(0)
    box(METAL1, -11.0, 1.52, -1.0, 11.52)

    # diode_m1: the diode's pin A is Metal1 at 0.38 to 0.98, 2.08 to 2.68
    place(inv, 40, 0)
    pin_stub(40)
    box(METAL1, 29.0, 1.52, 39.0, 11.52)
    place(diode, 26.0, 0)
    box(METAL1, 26.38, 2.08, 29.1, 2.68)

    # diode_m3: Metal2 plate on the pin's stub through Via1; the diode joins
    # by Via1, Metal2, Via2 and a Metal3 strip to a Via2 on the plate
    place(inv, 80, 0)
    pin_stub(80)
    via1(79.2, 1.59)
    box(METAL2, 69.0, 1.5, 79.5, 11.02)
    place(diode, 60.0, -10.0)
    via1(60.5, -7.7)
    box(METAL2, 60.45, -7.75, 60.74, 5.0)
    via2(60.5, 4.8)
    box(METAL3, 60.45, 4.75, 70.0, 5.04)
    via2(69.7, 4.8)

    # stands_m2 and over_m2
    for x, width in ((120, 5.0), (160, 5.5)):
        place(inv, x, 0)
        pin_stub(x)
        via1(x - 0.8, 1.59)
        box(METAL2, x - 0.55 - width, 1.5, x - 0.55, 11.5)

    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(output, options)
    print(f"antenna_cases: wrote {output}")


if __name__ == "__main__":
    main(sys.argv[1])
