# Deliberately bad TopMetal2: pairs of lines drawn to the edges of rule TM2.bR, written to the GDS given.
# The spacing check must report exactly the three pairs marked "bad" and pass the others.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_cases")
metal = layout.layer(134, 0)


def line(left, bottom, right, top_edge):
    top.shapes(metal).insert(db.DBox(left, bottom, right, top_edge))


# good: one wide line alone, and a wide line with a narrow branch
line(0, 0, 6, 100)
line(100, 0, 106, 100)
line(106, 40, 130, 44)

# bad: two 6 um lines 4.5 um apart over 60 um
line(200, 0, 206, 60)
line(210.5, 0, 216.5, 60)

# bad: a 6 um line and a 4 um line 4.5 um apart over 60 um
line(300, 0, 306, 60)
line(310.5, 0, 314.5, 60)

# good: the same pair side by side over 40 um only
line(400, 0, 406, 40)
line(410.5, 0, 416.5, 40)

# good: 4 um straps 3 um apart, and lines of exactly 5 um, neither wider than 5 um
line(500, 0, 504, 100)
line(507, 0, 511, 100)
line(600, 0, 605, 100)
line(609, 0, 614, 100)

# bad: a notch of 4 um between two wide arms of one shape over 60 um
line(700, 0, 706, 100)
line(706, 0, 730, 6)
line(710, 10, 730, 70)

layout.write(sys.argv[1])
