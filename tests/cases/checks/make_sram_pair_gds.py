#!/usr/bin/env python3
"""Two of the kit's SRAMs with their top edges facing across a gap, as lanes 1 and 2 stand.

    make_sram_pair_gds.py OUT.gds GAP_UM

The lower SRAM stands unmirrored at the origin and the upper one mirrored above it, GAP_UM from the lower one's
top edge. The SRAM's cell is read from the kit at run time, so no copy of it is committed.
"""

import os
import sys

import klayout.db as kdb

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"
HEIGHT = 219.77

out, gap = sys.argv[1], float(sys.argv[2])
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "gds", f"{MACRO}.gds")
layout = kdb.Layout()
layout.read(kit)
sram = layout.cell(MACRO)
top = layout.create_cell("btf")
top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(kdb.DTrans.R0, 0, 0)))
top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(kdb.DTrans.M0, 0, 2 * HEIGHT + gap)))
layout.write(out)
