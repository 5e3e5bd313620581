Run route-fanout: nets over 8 loads split in the route stage
=============================================================

R5 of the release 1.0 review: the detailed router's own antenna repair (ORFS, after
``detailed_route``) adds diodes that take nets over the fanout limit of 8, and only the ECO split
them. The run is made in a worktree of the repository at commit 9c5e3e4, on the build of runs
``spares-1`` and ``spares-2``: the stages up to the tree were up to date, and global routing,
detailed routing, the final stage, the ECO and the views were redone (``make eco``,
``make views``, ``make views-commit``), then ``make signoff NUM_CORES=8 SIGNOFF_ARGS="-j 6"``.

Why the global route cannot prevent it
--------------------------------------

The global-route stage repairs antennas with a ratio margin of 30% and splits what its own diodes
push over 8 loads (``flow/antennas.tcl``). On the spares build the router's repair still found 9
violations and added 17 diodes, 8 of them on one net. ``check_antennas`` on the global routes of
that build (``5_1_grt.odb``) put the worst gates of two of those nets at cumulative ratios of 5.2
(``_38675_``) and 126.2 (``net9054``, on Metal3), against the limit of 200, and both broke it on their detailed
routes. A gate estimated at 5.2 that ends over 200 is a factor of more than 38, so no margin on
the global routes' estimate leaves the router nothing to repair. The route stage therefore splits
the nets after the router's repair, the way the global-route stage does after its own.

``net9054`` is a ``sg13g2_buf_2`` at the drain that drives six ``sg13g2_o21ai_1`` within 25 um and
one 690 um away across the SRAM block; four of the near gates took two diodes each. ``net8785`` is
a ``sg13g2_buf_1`` with 8 loads that took one diode.

The route stage
---------------

``flow/route_fanout.tcl`` runs after the router's repair (``POST_DETAIL_ROUTE_TCL``):

.. code-block:: text

   [INFO GRT-0012] Found 9 antenna violations.
   [INFO GRT-0015] Inserted 16 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   route_fanout: round 1, 2 nets over 8 loads: net8785 (9 loads, 1 diodes), net9054 (15 loads, 8 diodes)
   [INFO RSZ-0035] Found 2 fanout violations.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   route_fanout: round 1, 3 cells new or changed
   route_fanout: round 1, 14 nets to reroute
   [INFO ANT-0002] Found 0 net violations.
   route_fanout: round 2, 0 nets over 8 loads:
   route_fanout: 0 nets over 8 loads after the split
   Took 192 seconds: source /work/spares/flow/route_fanout.tcl

The 14 rerouted nets are the two split nets, the three new ones and the clock trunk's nets, which
are always rerouted after an edit (the router tears up trunk wires beside new cells).

The ECO
-------

.. code-block:: text

   eco: on entry, 0 nets over 8 loads
   eco: 4 antenna diodes added
   eco: round 2, clk sinks at slow from 1.734 to 2.164 ns, skew 0.429 ns
   eco: left after routing, 0 nets over 8 loads and 0 ports without a buffer

Sign-off and the own checks
---------------------------

.. code-block:: text

   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults
   clock_tree: slow: clk       4073 sinks, insertion 2.164 ns (limit 2.7), skew 0.429 ns (limit 0.6), earliest 1.734 ns, ok
   clock_tree: slow: axi_aclk   328 sinks, insertion 2.102 ns (limit 2.7), skew 0.171 ns (limit 0.6), earliest 1.931 ns, ok
   clock_tree: fast: clk       4073 sinks, insertion 0.925 ns (limit 2.7), skew 0.155 ns (limit 0.6), earliest 0.770 ns, ok
   antenna_strict: 0 items in /work/spares/build/checks/antenna/antenna_strict.lyrdb
   route_fanout_bad: PASS (the guard failed on the bad block, as it must)
   signoff: every check passed

The record was compared against that of run ``spares-2`` and passed. Setup WNS +0.129 ns and hold
WNS +0.064 ns over both modes and three corners, cell area 750,205 um2, power 53.55 mW, IR drop
0.081%. ``make check-route-fanout-bad`` loads the first driven net of the routed block to 9 with
unplaced diodes and runs the guard with no split round; it stops with
``route_fanout: 1 nets are still over 8 loads: _00000_ (9 loads, 7 diodes)``. The same guard on
the routed database of ``spares-2`` lists ``net8785`` and ``net9054`` as well.
