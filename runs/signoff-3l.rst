Whole sign-off run and ECO at three lanes (signoff-3l)
======================================================

The whole run ``signoff run signoff/btf.toml --out build/signoff/btf --record`` judged the ECO
variant of run ``route-3l`` (``results/.../eco``), whose ECO then had no named fix. It ended in
SIGNOFF FAIL with 21 checks passed, drc among them (1,665 s), and eight failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 30 s
   FAIL  grid         6 of 7 items passed, 57 s
   FAIL  parasitics   0 of 3 items passed, 75 s
   FAIL  electrical   16 of 19 items passed, 78 s
   FAIL  slack        32 of 39 items passed, 80 s
   ERROR ir           0 of 1 items passed, 241 s
   FAIL  routing      5 of 6 items passed, 262 s
   FAIL  lvs          9 of 10 items passed, 464 s
   PASS  drc          3 of 3 items passed, 1665 s
   figures: ... cell_area_um2=7.3043e+05 wire_length_um=2.041e+06 power_mw=50.739 ...
            setup_slack_ns=-0.15851 hold_slack_ns=-0.13454

Causes
------

Three failures came from the ECO stage itself. Its hold repair reconnected ``core_step[4]``
without changing a cell, and the stage looked only for new and changed cells, so the net kept its
old wires and was left open (routing, lvs and parasitics). It also ran ``global_connect`` over
cells still marked dont_touch, which the command passes over, so the 60 trunk buffers and delay
stages of the tree had no supply (grid, and ir, which could not count their current).

The hold misses are one crossing from ``u_seq.step[4]`` to ``u_axi.status_first[4]`` (-0.135 ns at
fast, -0.095 ns at slow). The ``axi_aclk`` delay stage was tuned with placement parasitics, and
once routed on Metal4 and Metal5 the ``clk`` tree came out faster, so ``axi_aclk`` lands 0.07 ns
late at the crossing registers. The setup miss (-0.159 ns, ``drn_ready`` to
``u_drain.drn_data[155]``) is the slow corner's maximum RC, which the flow's nominal extraction
showed 0.18 ns better. ``u_drain.active`` drives 331 fF (limit 300), eight scan ports had no buffer,
and the structure check wanted the constant drain bits of the missing fourth lane, the constant
bit 0 of both responses, and the ignored bus inputs listed with reasons.

Fixes
-----

``flow/eco.tcl`` now compares every net's connections before and after the edits, lifts dont_touch
before ``global_connect``, renames 31 nets that shared a name with their instance (the flow's own
SPEF reader dropped their parasitics), and repairs setup to 0.2 ns and hold to 0.05 ns of margin.
``flow/eco_fixes.tsv`` names the two hold endpoints, the fanout and capacitance splits and four
scan input ports. ``signoff/btf.toml`` lists the constant outputs and unread inputs. The four
unbuffered scan outputs remain, because the ECO's port fix handles inputs only.

The project's own checks on the same database: scan flush, four-state (RTL and netlist),
clock tree with the flow's SPEF, TopMetal2, slice and floorplan checks passed. Current density
was not judged, since the ir check wrote no current files.

.. list-table::
   :header-rows: 1

   * - Clock, corner (final database, flow SPEF)
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``, slow
     - 2.102
     - 0.508
   * - ``clk``, fast
     - 0.968
     - 0.232
   * - ``axi_aclk``, slow
     - 2.153
     - 0.038
   * - ``axi_aclk``, fast
     - 0.917
     - 0.020

ECO with the named fixes (eco2-3l)
----------------------------------

The ECO was then run with the fixes above on the routed database, into a variant ``eco2`` beside
the one under sign-off (the same script and inputs as ``make eco``), and judged by
``signoff run signoff/btf.toml -D variant=eco2 --only structure,grid,parasitics,electrical,slack,clocks,ir,power,routing,lvs,antenna,placement``.
It added 26 cells and rerouted 44 nets. Structure, grid, slack, clocks, power and ir passed, with
setup +0.161 ns and hold +0.044 ns over all modes and corners, and an IR drop of 0.075% (0.9 mV).
The project's current-density check passed on its ir files.

.. code-block:: text

   fail rules/Min_Area/Metal4: 2 in .../routing/violations.txt: clk_branch_b12074 at 1304.160 186.900 um, clk_branch_b12074 at 1304.160 262.500 um
   fail rules/Min_Area/Metal5: 1 in .../routing/violations.txt: clk_branch_b12074 at 1423.680 186.900 um
   fail opens: 1 of 51682 signal nets open: clk_branch_b12074 (clk_tap_b_lanes12072/A on Metal1 at 1304.450 262.505 um does not reach clk_branch_b12078/X)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[7]

The ECO's detailed route tore up part of the channel B trunk net beside the new cells near its
tap and left it open, with three stubs under the area rule. That net was neither changed nor
moved, so it had no new guides. The ECO must reroute the trunk nets that its new cells disturb,
and its port fix must learn output ports. drc was not run on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3l (whole run)
     - eco2-3l (partial run)
   * - setup slack, all modes and corners
     - -0.159 ns
     - +0.161 ns
   * - hold slack, all modes and corners
     - -0.135 ns
     - +0.044 ns
   * - open nets
     - 1 (``core_step[4]``)
     - 1 (``clk_branch_b12074``)
   * - supply pins on no net
     - 120
     - 0
   * - IR drop
     - not judged
     - 0.075%
   * - cell area
     - 730,430 um2
     - 730,828 um2

ECO with the trunk rerouted (eco3-3l)
-------------------------------------

The ECO now also routes every net with a non-default rule (the trunk, nine nets) afresh. Judged
by the same partial run on variant ``eco3``, routing, lvs and parasitics passed, and only the four
scan outputs without a buffer were left:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 60 s
   PASS  routing (the pending rows for opens and Min_Area were no longer needed)
   PASS  lvs (likewise)
   OPEN  electrical   18 of 19 items passed, 59 s
   figures: ... cell_area_um2=7.3083e+05 wire_length_um=2.0465e+06 power_mw=50.743 period_ns=8.695 setup_slack_ns=0.20766 hold_slack_ns=0.052034

drc, equiv, rtl, gatesim and crossings were not run again on this database. The whole run before
the named fixes passed all five.
