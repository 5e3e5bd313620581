Release 1.2 (release-1.2, signoff-1.2)
=======================================

Release 1.2 is commit 620ec94, and it is revision A1 of the block. Revision A0 is release 1.1
(commit 9c5e3e4), whose RTL, scripts and databases stand as they are. A1 adds ``ERRORS`` bit 3
``aborted`` and the ``REVISION`` register at 0x40, on metal alone with the spare cells that release
1.1 placed (Gislaved-BTF revision A1; the design review, section Revision A1 review).

Runs
----

Run ``release-1.2`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
620ec94 with an empty build folder, beside the locked limits, and took 117 minutes. It rebuilt A0 from the RTL to the ECO
database and its views, signed it off in the background while it built A1 (the patched RTL's
synthesis, the map onto spares, the metal-only route, A1's views), then signed off A1 beside A0's
own checks, and ran A1's own checks last:

.. code-block:: text

   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   a1 map: 37 spares used, 103 spare pins and 3 join pins rewired, 83 nets touched
   a1 route: 52352 nets held as 697497 special shapes, 83 nets to route (20 s)
   a1 route: attempt 1: 0 violations left by the router (113 s)
   a1 route: check_antennas: 0 nets over the ratio (133 s)
   mask_xor: changed as a metal-only ECO may: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0
   mask_xor: no base layer, TopVia1, TopMetal1, TopVia2 or TopMetal2 changed
   check-masks-bad: the moved cell failed on base layers, as it must
   check-a1-map-bad: both bad inputs stopped the map, as they must
   SIGNOFF PASS btf-a1: 32 passed; not applicable: levels, record
   antenna_strict: 0 items in .../build/checks_a1/antenna/antenna_strict.lyrdb
   manifest: all 8 views agree
   signoff: every check passed

The clone's A0 ECO database is byte for byte that of run ``release-1.1``, and A0's rebuilt LEF and
six Liberty models equal those in ``views/``. A1's rebuilt LEF, six Liberty models and manifest
equal those in ``views/a1/``. The clone's ``runs/signoff.csv`` kept A0's rows as committed and
gained A1's, and is committed.

Sign-off of ``btf-a1``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 96 s
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  gatesim      24 of 24 items passed, 242 s
   PASS  routing      6 of 6 items passed, 257 s
   PASS  lvs          10 of 10 items passed, 415 s
   PASS  drc          3 of 3 items passed, 1464 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 44 s

``frozen`` found 0 changes in base layers, pins, pin order, outline, TopMetal1 and TopVia1 against
A0's final database, with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and 83 nets rerouted. The fault ``a1_join_wrong_spare`` (the join of
``s_axi_rdata[0]`` on the spare of bit 3) failed equivalence, as it must. The A1 RTL's mutants
were caught 28 of 30 and 18 of 20, with coverage of 99.886% of lines and 98.966% of branches.

Own checks
----------

Every own check passed on both revisions: scan flush of the 8 chains, four-state on RTL and
netlist (A1's RTL for A1), clock tree on sign-off's parasitics of each corner, current density,
scan enable arrival, no TopMetal2, strict antenna, manifest, view agreement, slices and floorplan,
and for A0 the route stage's fanout guard on its bad block. The floorplan check of A1 runs on A0's
floorplan and placement databases, which A1 keeps (``frozen``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
   * - setup WNS, every mode and corner (ns)
     - +0.129
     - +0.129
   * - hold WNS, every mode and corner (ns)
     - +0.064
     - +0.043
   * - ``clk`` insertion and skew, slow (ns)
     - 2.164, 0.429
     - 2.164, 0.429
   * - ``axi_aclk`` insertion and skew, fast (ns)
     - 0.851, 0.067
     - 0.852, 0.068
   * - ``scan_en`` latest arrival in shift (ns)
     - 11.509
     - 11.512
   * - power, sustained workload (mW)
     - 53.549
     - 53.552
   * - static IR drop, VDD and VSS
     - 0.081%, 0.069%
     - 0.081%, 0.069%
   * - wire length (um)
     - 2,096,170
     - 2,101,191
   * - synthesized cells (``synth_cells``)
     - 45,678
     - 45,713

A1's worst hold path is the flag's crossing from the ``seq`` cluster's flop to the ``bus``
cluster's first view flop at the fast corner, through the spare buffer that the first clean layout
lacked (run ``a1-route``).

Release runs
------------

Run ``signoff-1.2`` is ``signoff run signoff/btf.toml --release -j 6`` and ``signoff run
signoff/btf_a1.toml --release -j 6`` in the clone on the same databases, with the record compared.
They leave the kit's extra DRC rules out, as for every release of over 10,000 cells; those rules
passed in run ``release-1.2`` for both revisions.

.. code-block:: text

   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults
   PASS  drc          3 of 3 items passed, 446 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       1 of 1 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-a1: 33 passed; not applicable: levels
