Release 1.0 (release-1.0, signoff-1.0)
======================================

Run ``release-1.0`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of the
repository beside the locked limits, so that the ``lock`` check compares them. The clone was made
at commit cc49df2 and fast-forwarded to da13d9e (the committed views) while its flow was in
detailed routing, and to the release commit f253314 while its ``signoff run`` ran. The commits in
between change ``views/``, documents and records only, none of which the flow reads. The whole
target took 92 minutes with 8 threads, beside other runs.

.. code-block:: text

   stage eco: running (ffcce585e3ed)
   stage views: done
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   signoff: every check passed

The ECO database of the clone is byte for byte the one of run ``closure-2``, the hand-off views
are equal to the committed ones and to the manifest (the GDS differs only in its time stamps), and
the ``runs/signoff.csv`` that the run wrote equals the committed one.

Run ``signoff-1.0`` is ``signoff run signoff/btf.toml --release -j 6`` from the work tree on the
same databases, with the record compared. It leaves the kit's extra DRC rules out, as it does for
every release of over 10,000 cells (they passed in ``release-1.0``):

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - README (``closure-2``)
     - ``release-1.0``
   * - Setup WNS, every mode and corner (ns)
     - +0.258
     - +0.258
   * - Hold WNS (ns)
     - +0.050
     - +0.050
   * - Cell area (um2)
     - 730,557
     - 730,557
   * - Power, sustained workload (mW)
     - 50.71
     - 50.71
   * - ``clk`` insertion and skew, slow (ns)
     - 2.126, 0.581
     - 2.126, 0.581
   * - ``scan_en`` arrival in shift (ns)
     - 9.265
     - 9.265
   * - TopMetal1 straps, share of the limit
     - 2.8%
     - 2.8%

Own checks of the target, all passed: scan flush of 8 chains, four-state on RTL and netlist, clock
tree, current density with the straps, scan enable arrival, no TopMetal2, strict antenna (0 items),
manifest, view agreement, slices and floorplan. Not run: a density check and anything inside the
SRAMs, which sign-off leaves out. CI (``bash .ci/run`` with an empty HOME) on a clean clone of
f253314 ended ``ci: 11 passed, 0 failed``.
