#!/usr/bin/env python3
# TopMetal2 test layout

import sys

import klayout.db as kdb

TOP_METAL_1 = (126, 0)
TOP_METAL_2 = (134, 0)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("btf")

# Draw a TopMetal1 strap and one TopMetal2 strap across it
top.shapes(layout.layer(*TOP_METAL_1)).insert(kdb.Box(49000, 0, 51000, 100000))
top.shapes(layout.layer(*TOP_METAL_2)).insert(kdb.Box(0, 47000, 100000, 53000))
layout.write(sys.argv[1])
