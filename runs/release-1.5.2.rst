Release 1.5.2: lanes 1 and 2 apart (signoff-1.5.2)
==================================================

Every part's final GDS of release 1.5.1 broke two of the kit's rules where lanes 1 and 2 meet:
NW.b (NWell space or notch, same net, 0.62 um) and M2.b (Metal2 space or notch, 0.21 um), at
y = 576.185 um in A0, A1 and ``btf-lp`` and y = 778.680 um in the derivative, along the whole edge of
both SRAM columns. Sign-off passed every part.

Cause
-----

``flow/macros.tcl`` stood lanes 1 and 2 back to back with their top edges touching: lane 1 mirrored
(MX) with its outline's bottom at the row's y, lane 2 unmirrored (R0) with its top at the same y.
The kit's SRAM ``RM_IHPSG13_2P_512x32_c2_bm_bist`` draws its NWell from 0.225 um below its outline
up to its top edge and its Metal2 up to 0.03 um below the top edge (read from the kit's GDS with
KLayout), so the two NWells met at a notch and the Metal2 shapes of the two SRAMs stood 0.06 um
apart. Sign-off's DRC takes the kit's SRAMs as black boxes and checks only spacing and shorts to
their metal (``signoff help decks``), so rules between two SRAMs' drawn shapes are outside it.

The fault was reproduced on two of the kit's SRAMs alone, placed as lanes 2 and 1 stand, with the
kit's main deck and maximal deck on a cut around the meeting edge. Touching, the main deck gives
NW.b at (0.000-0.780, 219.770), that is 0.39 um from the SRAM's left end as in the release 1.5.1
layout's first marker (758.31 = 757.92 + 0.39), and 266 M2.b markers along the edge; 4 um apart it
gives neither.

Fix
---

``flow/macros.tcl`` and the derivative's copy leave two SRAM halos (``2 * BTF_SRAM_HALO``, 4 um)
between lanes 1 and 2. The gap is taken equally from the two channels, which are now 343.07 um tall
in A0, A1 and ``btf-lp`` (345.07 before) and 325.80 um in the derivative (327.80). The rows are cut
2 um around each SRAM, so no row lies in the gap. The script stops if two SRAMs stand closer than
the gap (less 0.01 um of grid rounding), and the floorplan check holds every two SRAMs 3.99 um apart.

New places (lower-left corners, um): A0, A1 and ``btf-lp`` lane 1 at y = 578.185 (MX), lane 2 at
354.415 (R0); the derivative's lane 1 at 780.68, lane 2 at 556.91.

Own check of the SRAM frame
---------------------------

``scripts/checks/sram_edges.py`` (``make check-sram-edges``, in every part's own checks) cuts a
strip 8 um to each side of every SRAM edge out of the final GDS, flat, runs the kit's main and
maximal decks on it, and fails on every marker more than 3 um inside the cut lines that an SRAM of
the same orientation, cut alone, does not give at the same place. It stands in for sign-off on the
SRAM frame (``signoff/pending``: ``sram-frame-drc``, a ``tool:`` row).

- Bad input (``scripts/checks/bad_inputs.sh``, in CI): two SRAMs touching, the part of the frame
  within (-20, 200)-(150, 250):

  .. code-block:: text

     sram_edges: main deck: 1196 markers on the frame, 267 inside the margin, 924 on the SRAMs alone
     sram_edges: maximal deck: 548 markers on the frame, 0 inside the margin, 548 on the SRAMs alone
     sram_edges: main M2.b: 266 markers, at (75.230, 219.770); (119.430, 219.770); (125.975, 219.770)
     sram_edges: main NW.b: 1 markers, at (0.390, 219.770)
     sram_edges: FAIL

- The same pair 4 um apart passes (``make check-sram-edges-apart``, in CI): 924 and 548 markers,
  none inside the margin.
- A0's new routed GDS before its ECO (``build/flow/results/ihp-sg13g2/btf/base/6_final.gds``,
  clean clone of 692f9e9), 24 strips, 156,974 um2:

  .. code-block:: text

     sram_edges: main deck: 21543 markers on the frame, 0 inside the margin, 5344 on the SRAMs alone
     sram_edges: maximal deck: 57446 markers on the frame, 0 inside the margin, 10435 on the SRAMs alone
     sram_edges: no marker on the SRAM frame beyond the kit's own
     sram_edges: PASS

  Every marker of the frame lay within 3 um of a cut line. Run one deck after another, it took 28
  minutes; the four deck runs now go side by side.

Revision A1's map
-----------------

On A0's new layout the metal-only map passed over four of the sequencer's five ``and2`` spares (no
free Metal2 track over X, or both inputs on the tie net ``spare_seq_tie_6_lo``, which has wires on
Metal5) and four of the bus slave's five, and stopped at ``seq_settle_dwell``:

.. code-block:: text

   a1 route: ... failed: a1 map: no spare seq and2 left for seq_settle_dwell (spare_seq_and2_6 is missing)

``eco/a1/logic.tsv`` now decodes the states with two ``nor2`` gates of the state bits (IDLE/ARMED
``~state[2] & ~state[1]``, SETTLE/DWELL ``~state[2] & state[1]``, one inverter fewer) and REVISION
with a ``mux2`` whose select is the index term. ``make a1-map-only`` on the new A0: 37 spares used,
104 spare pins and 3 join pins rewired, 84 nets touched. Sign-off's equivalence check of ``btf-a1``
judges the new gates.
