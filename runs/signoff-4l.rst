ECO and sign-off of the four-lane derivative (signoff-4l, signoff-4l-record)
============================================================================

Run ``signoff-4l`` is ``make 4l-signoff`` in the work tree at commit 6fbfea2, after run ``route-4l``'s
fixes: the derivative's routed block (0 router violations, no net over 8 loads after one round of
the route stage's split), the strict antenna list, the ECO's two rounds with the released
``flow/eco.tcl``, the views, ``signoff run signoff/btf_4l.toml -j 8`` and the derivative's own checks.

.. code-block:: text

   route_fanout: round 1, 3 nets over 8 loads: u_btf.u_lane\[2\].u_core.sram_rd_en_i (16 loads, 10 diodes), net13380 (10 loads, 2 diodes), net15875 (12 loads, 4 diodes)
   route_fanout: round 1, 7 buffers split 3 nets
   route_fanout: round 2, 0 nets over 8 loads:
   antenna_strict: 0 items written to .../build/4l/eco_antenna/items.tsv
   eco: start, slow setup WNS -0.070 ns, hold WNS 0.076 ns
   eco: start, fast setup WNS 2.640 ns, hold WNS 0.024 ns
   eco: round 1, clk sinks at slow from 1.932 to 2.283 ns, skew 0.351 ns
   eco: round 1, after repair, slow setup WNS 0.149 ns, hold WNS 0.076 ns
   eco: round 1, after repair, fast setup WNS 2.697 ns, hold WNS 0.050 ns
   eco: left after routing, 0 nets over 8 loads and 0 ports without a buffer
   SIGNOFF FAIL btf-4l (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the sign-off run passed but ``record``, which failed because ``runs/signoff.csv`` had
no row for ``btf-4l`` yet. ``rebuilt`` was not applicable, since the views were committed from this
run's build afterwards (commit 78a9445). Run ``signoff-4l-record`` is the same sign-off at commit
c4c8da4 with ``-j 10 --record`` and the views under ``[[rebuilt]]``, into its own folder. It passed
every check, ``rebuilt`` among them (the LEF and six Liberty models rebuilt equal to the committed
ones), and wrote the 16 rows of ``btf-4l`` in ``runs/signoff.csv``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lvs          10 of 10 items passed, 426 s
   PASS  drc          3 of 3 items passed, 1835 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS btf-4l: 30 passed; not applicable: frozen, levels, faults, record

A stray sign-off run of ``btf`` and ``btf-a1``, started in the work tree by a dry run of ``make
signoff`` (``make -n`` runs the recipe's lines that call make, and this recipe is one line), found no
A0 or A1 build and failed, and left ``runs/signoff.csv`` with only the three bench figures of each
revision. Commit c4c8da4 took that file, and commit 748123f restores the rows of release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btf`` (run ``release-1.2``)
     - ``btf_4l`` (run ``signoff-4l``)
   * - setup WNS, every mode and corner (ns)
     - +0.129
     - +0.130 (func, slow)
   * - hold WNS, every mode and corner (ns)
     - +0.064
     - +0.051 (shift, fast)
   * - ``clk`` insertion and skew, slow (ns)
     - 2.164, 0.429
     - 2.283, 0.351
   * - ``axi_aclk`` insertion and skew, slow (ns)
     - 2.102, 0.171
     - 2.458, 0.210
   * - ``clk`` insertion and skew, fast (ns)
     - 0.925, 0.155
     - 0.979, 0.136
   * - ``scan_en`` latest arrival in shift (ns)
     - 11.509
     - 13.874
   * - power, sustained workload, typical corner (mW)
     - 53.5
     - 68.6
   * - static IR drop, worst rail
     - 0.081%
     - 0.077%
   * - current density, worst of a limit (Metal1; TopMetal1 straps)
     - 10.1%; 2.7%
     - 11.1%; 2.0%
   * - placed cells, cell area (um2)
     - 52,935, 750,205
     - 66,009, 934,596
   * - wire length (um)
     - 2,096,170
     - 2,684,252
   * - synthesized cells (``synth_cells``)
     - 45,678
     - 56,592

The clock tree lands inside the plan at four lanes (2.45 ns and 0.45 ns at slow): the trunk's longer
reach costs 0.12 ns of ``clk`` insertion against ``btf``, and the balance after global routing and
in the ECO left the skew lower than in ``btf``. ``axi_aclk`` follows the core tree's insertion at the
crossing registers by its delay stages. Every own check passed on the derivative: scan flush of the
eight chains (725, 724, 724, 725, 724, 724, 724 and 330 flops), four-state on the RTL and the netlist, clock
tree, current density, scan enable, TopMetal2, strict antenna, manifest, view agreement, slices and
floorplan.

Run ``signoff-4l-release`` is ``signoff run signoff/btf_4l.toml --release -j 12`` at commit 748123f on
the same databases and views, into its own folder, with the record compared. As for ``btf``, it
leaves the kit's extra DRC rules out for a release of over 10,000 cells; they passed in both runs
above.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 529 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-4l: 31 passed; not applicable: frozen, levels, faults

Run ``repro-4l`` is ``make 4l-views`` in a fresh clone of commit 10531ac with an empty build folder,
at 8 threads. Its clock-tree database is byte for byte the work tree's, its ECO repaired to the same
slacks, and its LEF, six Liberty models and manifest equal those committed in ``views/4l`` byte for
byte (``manifest: all 8 views agree``, the GDS, netlists, SPEF and SDC among them). The global-route
database differs in its bytes between runs while its DEF and route guides are equal, so the
manifest's comparison of the views' content is the one that holds.

Not run here: the whole ``make signoff`` from a clean checkout with all three parts (run
``release-1.3``), and ``signoff run --release`` for ``btf`` and ``btf-a1`` on the release commit.
