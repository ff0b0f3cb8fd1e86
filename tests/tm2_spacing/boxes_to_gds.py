#!/usr/bin/env python3
import sys

import klayout.db as kdb

boxes_path, gds_path, cell_name = sys.argv[1:4]

layout = kdb.Layout()
top = layout.create_cell(cell_name)
topmetal2 = layout.layer(134, 0)
with open(boxes_path) as boxes:
    _, dbu = boxes.readline().split()
    layout.dbu = 1.0 / int(dbu)
    for line in boxes:
        left, bottom, right, top_edge = (int(value) for value in line.split())
        top.shapes(topmetal2).insert(kdb.Box(left, bottom, right, top_edge))
layout.write(gds_path)
