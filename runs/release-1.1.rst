Release 1.1 (release-1.1, signoff-1.1)
=======================================

Release 1.1 is commit 9c5e3e4. It starts from release 1.0.1 and keeps its RTL (frozen at
1ddd71f), outline, pins, floorplan regions and targets. It adds three items of the release 1.0
review, all in the base layers, so placement, the tree and routing are rebuilt:

- R8: 475 spare cells in eight clusters (``flow/spares.tsv``, ``flow/spares.tcl``; runs
  ``spares-1`` and ``spares-2``, record ``runs/spares.rst``);
- R1: timing models of scan shift at slow, typical and fast, compared with STA by the view
  agreement check (run ``shift-models``);
- R5: the route stage splits the nets that the router's antenna diodes take over 8 loads, so
  that the ECO finds none on entry (run ``route-fanout``).

Runs
----

Run ``release-1.1`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
9c5e3e4 with an empty build folder, beside the locked limits, so that the ``lock`` check compares
them. It took 89 minutes with 8 threads, part of it beside ``make signoff`` of run
``route-fanout``:

.. code-block:: text

   route_fanout: round 1, 2 nets over 8 loads: net8785 (9 loads, 1 diodes), net9054 (15 loads, 8 diodes)
   route_fanout: 0 nets over 8 loads after the split
   eco: on entry, 0 nets over 8 loads
   eco: 4 antenna diodes added
   eco: left after routing, 0 nets over 8 loads and 0 ports without a buffer
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   clock_tree: slow: clk       4073 sinks, insertion 2.164 ns (limit 2.7), skew 0.429 ns (limit 0.6), earliest 1.734 ns, ok
   clock_tree: slow: axi_aclk   328 sinks, insertion 2.102 ns (limit 2.7), skew 0.171 ns (limit 0.6), earliest 1.931 ns, ok
   clock_tree: fast: clk       4073 sinks, insertion 0.925 ns (limit 2.7), skew 0.155 ns (limit 0.6), earliest 0.770 ns, ok
   clock_tree: fast: axi_aclk   328 sinks, insertion 0.851 ns (limit 2.7), skew 0.067 ns (limit 0.6), earliest 0.783 ns, ok
   corner_current: fast over typical current 1.1255, written to .../build/checks/current/corner_factor.tsv
   antenna_strict: 0 items in .../build/checks/antenna/antenna_strict.lyrdb
   manifest: all 8 views agree
   route_fanout_bad: PASS (the guard failed on the bad block, as it must)
   signoff: every check passed

Every own check passed: scan flush of the 8 chains, four-state on RTL and netlist, clock tree on
sign-off's parasitics of each corner, current density with the straps and the computed corner
factor, scan enable arrival, no TopMetal2, strict antenna, manifest, view agreement (the shift
arcs among them), slices, floorplan, and the route stage's fanout guard on its bad block. The
rebuilt LEF and six Liberty models equal the committed ones, and the clone's ECO database is byte
for byte that of run ``route-fanout``. The clone's ``runs/signoff.csv`` is the committed record.

Run ``signoff-1.1`` is ``signoff run signoff/btf.toml --release -j 12`` in the clone on the same
databases, with the record compared. It leaves the kit's extra DRC rules out, as it does for every
release of over 10,000 cells (they passed in ``release-1.1``):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lvs          10 of 10 items passed, 331 s
   PASS  drc          3 of 3 items passed, 379 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0.1``
     - ``release-1.1``
   * - Setup WNS, every mode and corner (ns)
     - +0.152
     - +0.129
   * - Hold WNS (ns)
     - +0.054
     - +0.064
   * - ``clk`` insertion and skew, slow, sign-off's parasitics (ns)
     - 2.147, 0.434
     - 2.164, 0.429
   * - ``clk`` insertion and skew, fast, sign-off's parasitics (ns)
     - 0.929, 0.181
     - 0.925, 0.155
   * - ``axi_aclk`` insertion and skew, slow (ns)
     - 2.110, 0.042
     - 2.102, 0.171
   * - ``axi_aclk`` insertion and skew, fast (ns)
     - 0.853, 0.019
     - 0.851, 0.067
   * - Cell area (um2)
     - 738,735
     - 750,205
   * - Placed cells (sign-off's ``placed_cells``)
     - 52,201
     - 52,935
   * - Power, sustained workload, typical (mW)
     - 52.34 (clock 11.93)
     - 53.55 (clock 12.84)
   * - Fast over typical supply current (``corner_current.tcl``)
     - 1.1256
     - 1.1255
   * - ``scan_en`` and ``scan_mode`` arrival in shift, slow (ns)
     - 9.639, 4.600
     - 11.509, 5.288
   * - Current density: Metal1; TopMetal1 straps; TopVia1, share of the limit
     - 10.3%; 2.7%; 2.0%
     - 10.1%; 2.7%; 2.0%
   * - IR drop, VDD and VSS
     - 0.069%, 0.068%
     - 0.081%, 0.069%
   * - Nets over 8 loads when the ECO starts (1.0.1 counted on its routed database)
     - 2 (25 and 9 loads)
     - 0

The release costs 11,470 um2 of cells (1.6%) and 1.2 mW over 1.0.1: the 475 spares and their 119
tie cells, and their share of the trees. The spare flops of the bus cluster sit on the
``axi_aclk`` tree like any bus register and raise its skew at slow to 0.171 ns, within the 0.6 ns
limit. ``scan_en`` reaches its latest load at 11.509 ns, a clock gate in lane 1, within the 24 ns
budget. Not run: a density check and anything inside the SRAMs, which sign-off leaves out.
