Release 1.0.1 (closure-3, release-1.0.1, signoff-1.0.1)
=======================================================

Release 1.0.1 is commit 1895835. It changes the clock tree scripts, the ECO and the own checks
after run ``skew-cause`` found that release 1.0 missed the skew limit at slow on sign-off's
parasitics; the RTL, the outline, the pins and the placement are those of release 1.0 (the stages
up to placement were up to date).

How the fix was judged
----------------------

Each step was judged on the slow corner's arrivals before the next run (``scripts/flow/
clock_arrivals.tcl`` and ``clock_arrivals_report.py``; ``runs/skew-cause/`` holds the tables):

.. code-block:: text

   tree stage, placement estimate      clk 2.106 to 2.604 ns, skew 0.498 ns (make check-clock-tree-cts)
   after global route, before balance  skew 0.469 ns  (clock_balance.tcl, global routes at 1.12 C)
   after global route, 13 stages       skew 0.421 ns
   routed, flow extraction at 1.12 C   skew 0.473 ns  (the global-route estimate read the front tap's
                                                       deep tree 0.165 ns late against the routing)
   ECO round 1, 7 stages               skew 0.473 -> 0.437 ns
   ECO round 2, its own extraction     skew 0.434 ns, no stage needed
   sign-off's slow parasitics          skew 0.434 ns, insertion 2.147 ns

The global-route balance alone left 0.473 ns after routing, because the global-route estimate
still misranks deep trees, so the lift was added to both ECO rounds, where the flow's extraction
ranks the sinks to about 0.05 ns of sign-off's. The latest sinks are now the gated registers of
lane 1's demodulator (12 stages below the port, 2.147 ns), the earliest the delay line on the
``b_lanes`` tap (1.713 ns); ``runs/skew-cause/release-1.0.1-slow.txt`` has the table by tap and
region.

Both ECO rounds found parasitics on every loaded net (``eco: flow parasitics, 541 drivers without
any (nets with no load allowed), 0 partly`` and the same for round 2's extraction). The same test on
release 1.0's round-2 database and extraction stops, as it must:
``eco: extracted parasitics miss 1 nets, for example {42 partly annotated drivers}``.

Runs
----

Run ``closure-3`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the work tree on commit
1895835. Run ``release-1.0.1`` is the same target in a fresh clone of 1895835 beside the locked
limits, so that the ``lock`` check compares them. It took 74 minutes with 8 threads, beside other
runs:

.. code-block:: text

   stage eco: running (58a549284f9c)
   stage views: done
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   clock_tree: slow: clk       4025 sinks, insertion 2.147 ns (limit 2.7), skew 0.434 ns (limit 0.6), earliest 1.713 ns, ok
   clock_tree: fast: clk       4025 sinks, insertion 0.929 ns (limit 2.7), skew 0.181 ns (limit 0.6), earliest 0.748 ns, ok
   corner_current: fast over typical current 1.1256
   signoff: every check passed

The clone's ECO database is byte for byte the one of ``closure-3``, and the ``runs/signoff.csv``
it wrote equals the committed one.

Run ``signoff-1.0.1`` is ``signoff run signoff/btf.toml --release -j 6`` in the clone on the same
databases, with the record compared. It leaves the kit's extra DRC rules out, as it does for every
release of over 10,000 cells (they passed in ``release-1.0.1``):

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.0.1``
   * - Setup WNS, every mode and corner (ns)
     - +0.258
     - +0.152
   * - Hold WNS (ns)
     - +0.050
     - +0.054
   * - ``clk`` insertion and skew, slow, sign-off's parasitics (ns)
     - 2.213, 0.624
     - 2.147, 0.434
   * - ``clk`` insertion and skew, fast, sign-off's parasitics (ns)
     - 0.932, 0.233
     - 0.929, 0.181
   * - Cell area (um2)
     - 730,557
     - 738,735
   * - Placed cells (sign-off's ``placed_cells``)
     -
     - 52,201
   * - Power, sustained workload, typical (mW)
     - 50.71
     - 52.34 (clock 11.93)
   * - Fast over typical supply current (``corner_current.tcl``)
     - 1.1257
     - 1.1256
   * - ``scan_en`` arrival in shift (ns)
     - 9.265
     - 9.639
   * - TopMetal1 straps, share of the limit
     - 2.8%
     - 2.7%
   * - IR drop, VDD and VSS
     - 0.075%, 0.068%
     - 0.069%, 0.068%

The release 1.0 factor is ``corner_current.tcl`` on release 1.0's ECO database with the activity and
parasitics of run ``closure-2`` (the same database), run while the cause was sought.

The release costs 8,178 um2 of cells (1.1%) and 1.6 mW, mostly the 130 clock gate copies and the
delay stages, and 0.106 ns of setup slack, which stays positive at every corner. Own checks of both
make signoff runs, all passed: scan flush of 8 chains, four-state on RTL and netlist, clock tree on
sign-off's parasitics, current density with the straps and the computed corner factor, scan enable
arrival, no TopMetal2, strict antenna, manifest, view agreement, slices and floorplan. Not run: a
density check and anything inside the SRAMs, which sign-off leaves out.
