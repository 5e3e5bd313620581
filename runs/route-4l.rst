Global and detailed route of the four-lane derivative (grt-4l, route-4l)
=========================================================================

The derivative's frozen netlist (run ``place-4l``) took the released clock tree and global-route
hooks with the derivative's clock trunk for four SRAM rows, at 8 threads. Two tool traps stopped it
on the way to a routed block, each in a released hook that had served ``btf``. Each fix is in the
derivative's own copy of the hook, and the released hooks stay as they are.

Clock tree and global route
---------------------------

.. code-block:: text

   clock_trunk: tap front     2045 pins, at 554.2 754.8 um
   clock_trunk: tap a_lanes    169 pins, at 1681.2 1137.7 um
   clock_trunk: tap a_drain     28 pins, at 2335.2 1164.4 um
   clock_trunk: tap b_lanes    154 pins, at 1600.0 422.7 um
   clock_trunk: tap b_drain     26 pins, at 2338.2 401.3 um
   cts_repair: latest clk sink at 2.782 ns, 57 delay stages lift the leaves to 2.332 ns
   cts_repair: slow setup WNS 0.092 ns, TNS 0.000 ns, hold WNS 0.068 ns
   clock_balance: before the balance, clk sinks at slow from 1.791 to 2.417 ns, skew 0.626 ns
   clock_balance: after 248 delay stages, clk sinks at slow from 2.005 to 2.417 ns, skew 0.412 ns
   clock_balance: slow setup WNS -0.084 ns, hold WNS 0.119 ns
   clock_balance: fast setup WNS 2.617 ns, hold WNS 0.033 ns

The global route has no overflow (3.66 m of wire, Metal2 36.8% and Metal3 38.0% used). The tree
stage's placement estimate puts the latest ``clk`` sink at 2.78 ns; on the global routes it is at
2.42 ns, against the plan's 2.45 ns and the specification's limit of 2.7 ns.

Run ``grt-4l`` stopped in the released ``flow/antennas.tcl``, after ``repair_antennas`` had added
one diode and four nets were over 8 loads:

.. code-block:: text

   antennas: round 1, 4 nets over 8 loads
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

It stopped the same way in a second run (``grt-4l-a``) with an empty incremental global route put
ahead of the split, so the error comes from ``global_route -start_incremental`` on global-route
parasitics after the diodes, not from stale routes. A third run (``grt-4l-b``) estimated placement
parasitics for the split, which needs no wire RC, and ended with no net over 8 loads. That change
is ``4l/flow/antennas.tcl``.

Detailed route
--------------

The detailed router left no violation. Its own antenna repair then put 10 diodes on lane 2's SRAM
read enable (16 loads) and took two more nets over 8 loads, and the released split
(``flow/route_fanout.tcl``, run ``route-4l``) stopped:

.. code-block:: text

   route_fanout: round 1, 3 nets over 8 loads: u_btf.u_lane\[2\].u_core.sram_rd_en_i (16 loads, 10 diodes), net13380 (10 loads, 2 diodes), net15875 (12 loads, 4 diodes)
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_btf.u_lane\[2\].u_core.u_sram_q.u_delay_rd_en/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_btf.u_lane\[2\].u_core.sram_rd_en_i

The SRAM wrappers' hold delay cells are held dont_touch after the tree stage, and ``repair_design``
stops rather than split a net that one of them loads. With the held loads freed for the split
(run ``route-4l-c``), ``repair_design`` split the three nets, but each round's new net came out at
exactly 8 loads and the router's next repair put a diode on it again:

.. code-block:: text

   route_fanout: round 2, 1 nets over 8 loads: net16245 (9 loads, 1 diodes)
   route_fanout: round 3, 1 nets over 8 loads: net16250 (9 loads, 1 diodes)

The derivative's ``4l/flow/route_fanout.tcl`` therefore splits each such net itself: the three
loads nearest the driver stay, and the rest move behind ``sg13g2_buf_2`` buffers, at most five loads
to each, grouped along the longer side of their box so that a diode stays with the gate beside it.
Each new net then has room for the router's diodes. A moved load keeps its cell, held or not, so
nothing needs freeing.
