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

The derivative's capacitance
----------------------------

The derivative's first sign-off of this release (``signoff run signoff/btf_4l.toml`` at commit
089ec9e) failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire17965/X 305.1 fF (at most 300)

``wire17965`` (``sg13g2_buf_1``) was added by ``repair_design`` in the ECO's second round, on the
net of ``load_slew17943``, by its wire-load estimate (there is no wire estimate after routing, so
the tool warns EST-0027). The ECO's capacitance step reads the extracted load of the round before,
where that net did not exist, and the second round was the last, so no step read its routed load.

``flow/eco.tcl`` now takes its number of rounds from ``BTF_ECO_ROUNDS`` (2 unless a part sets
more); a round before the last writes its database and extracted SPEF for the next, as round 1
did. ``4l/4l.mk`` runs three rounds. Round 3 of the derivative (commit 05dfca2):

.. code-block:: text

   eco: round 3, 1 of 64638 pins over 90% of their capacitance limit at slow
   eco: wire17965/X at 305.1 fF of 300, sg13g2_buf_1 to sg13g2_buf_2
   eco: round 3, after repair, slow setup WNS 0.140 ns, hold WNS 0.178 ns
   eco: round 3, 1 cells new or changed
   eco: round 3, 12 nets to reroute

A0's and ``btf-lp``'s ECO stages were run again in the same clone with the new script (two rounds,
the default): ``6_final.odb``, ``6_final.v``, ``6_final.def`` and ``eco_round1.odb`` came out byte
for byte equal to those that the sign-off runs read, and ``6_final.gds`` and ``6_final.spef`` equal
but for their date stamps (GDS compared with the BGNLIB and BGNSTR dates zeroed, SPEF without its
``*DATE`` line). The derivative's LEF is unchanged and its six Liberty models change; they were
committed in fbd6fa8, with the released-inputs list written from 05dfca2.

Results (signoff-1.5.2)
-----------------------

A clean clone of commit 089ec9e with an empty ``HOME`` ran ``make signoff SIGNOFF_ARGS=--record``
(flows at 6, 5 and 4 threads side by side, sign-off runs side by side without the record lock).
A0's, A1's and ``btf-lp``'s views came out equal to the committed ones. The derivative was run
again from its ECO (``make -f 4l/4l.mk 4l-views`` at 05dfca2, then ``4l-signoff`` with
``--record`` and ``D4L_SIGNOFF_CORES=8`` at fbd6fa8).

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off
     - Setup, hold WNS (ns)
     - Power (mW)
     - Own checks
     - SRAM frame (main, maximal deck markers on the frame; inside the margin)
   * - ``btf``
     - SIGNOFF PASS, 29 passed
     - +0.140, +0.061
     - 54.59
     - all passed
     - 21,547 and 57,459; 0
   * - ``btf-a1``
     - SIGNOFF PASS, 31 passed
     - +0.140, +0.019
     - 54.59
     - all passed; layer XOR, its bad input and the map's bad input passed
     - 21,547 and 57,459; 0
   * - ``btf-lp``
     - SIGNOFF PASS, 31 passed
     - +0.163, +0.032
     - 46.99
     - all passed; dwell window 81.073 mW
     - 21,435 and 56,914; 0
   * - ``btf-4l``
     - SIGNOFF PASS, 29 passed
     - +0.072, +0.051
     - 71.04
     - all passed
     - 28,103 and 67,375; 0

A1's dwell window (run ``a1-dwell-1.5.2``, ``signoff run signoff/btf_a1_dwell.toml --only power`` on
A1's database of this run): 92.358 mW, SRAMs 36.196 mW. ``btf-lp``'s 81.073 mW is 12.2% below it;
the own window check reads release 1.5.1's A1 figure (92.464 mW) from ``lp/power_window_a1.txt`` and
passes at 12.3%.

Mean clock arrival on sign-off's parasitics (own clock tree check, means of its per-sink reports):

.. code-block:: text

   slow clk       A1 1.9272  btf-lp 2.0279  +0.1007 ns (window 0.10)
   slow axi_aclk  A1 2.0942  btf-lp 2.0268  -0.0674 ns
   fast clk       A1 0.8380  btf-lp 0.8735  +0.0355 ns
   fast axi_aclk  A1 0.8475  btf-lp 0.7749  -0.0726 ns

``btf-lp``'s own check compares with ``lp/clock_arrival_a1.tsv`` (release 1.5.1's A1, ``clk`` 1.9332
at slow) and passes at +0.095 ns. That file also steers ``btf-lp``'s ECO, so it was not written
again; the figure against this release's A1 stays open as ``lp-clock-arrival``. The strict antenna
check of ``btf-lp`` finds no gate over 200, so ``lp-antenna-strict`` is taken out of
``signoff/pending``.

Not run for this release: ``--release``, the kit's maximal deck on the whole die of any part (the
own check runs it on the SRAM frame), and a rebuild of ``btf-lp`` against this release's A1 means.
