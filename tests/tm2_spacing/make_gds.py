#!/usr/bin/env python3
import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser(description="TopMetal2 line pairs for the wide-line spacing check")
parser.add_argument("gds")
parser.add_argument("--legal-only", action="store_true", help="leave out the pair that breaks the rule")
arguments = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_pairs")
topmetal2 = layout.layer(134, 0)


def line(left, bottom, width, length):
    top.shapes(topmetal2).insert(kdb.DBox(left, bottom, left + width, bottom + length))


# LEGAL PAIRS
# 6 um lines 5 um apart over 60 um
line(0.0, 0.0, 6.0, 60.0)
line(11.0, 0.0, 6.0, 60.0)

# 5 um lines are not wide, so 3 um is enough
line(40.0, 0.0, 5.0, 100.0)
line(48.0, 0.0, 5.0, 100.0)

# 6 um lines 4 um apart, but side by side for only 40 um
line(80.0, 0.0, 6.0, 40.0)
line(90.0, 0.0, 6.0, 40.0)

# 5 um fingers of one comb 3 um apart
line(160.0, 0.0, 5.0, 80.0)
line(168.0, 0.0, 5.0, 80.0)
line(160.0, 0.0, 13.0, 5.0)

# VIOLATIONS
# 6 um lines 4 um apart over 60 um, and the same as fingers of one comb
if not arguments.legal_only:
    line(120.0, 0.0, 6.0, 60.0)
    line(130.0, 0.0, 6.0, 60.0)
    line(200.0, 0.0, 6.0, 70.0)
    line(210.0, 0.0, 6.0, 70.0)
    line(200.0, 0.0, 16.0, 6.0)

layout.write(arguments.gds)
