Closure at the cause and an ECO by query (closure-1, closure-2, eco-other-names)
=================================================================================

The ECO of run ``release`` repaired by the names that the flow had given its cells. These runs
moved each class of repair into the stage where it arises and rewrote the ECO to find what
remains by query. All were made with 8 threads from the work tree unless stated.

First attempts
--------------

The scan stitching first buffered the new scan ports with ``insert_buffer``, which stopped in the
placement stage:

.. code-block:: text

   scan: every scan flop enabled from scan_en
   [ERROR EST-0104] inconsistent parasitics state

The stitching rewires nets in the database behind the estimator, so the port buffers are now made
in the database as well (``flow/port_buffers.tcl``), beside the port.

With that, the global-route antenna repair split its over-loaded nets with ``repair_design`` and
stopped there. A buffer that ``repair_design`` adds has no route yet and is sized against a bare
pin, and the routed block then missed setup by 1.46 ns in the flow's own report:

.. code-block:: text

   wns max -1.46

The worst path ran through an ``sg13g2_buf_1`` that the split had added, driving 8 loads and
0.24 pF with a slew of 1.54 ns (1.19 ns of delay).

``flow/antennas.tcl`` now repairs timing on the new global routes after each split, which left the
routed block at -0.10 ns (nominal RC) with two nets over 8 loads (17 and 11), both from diodes
that the detailed router's own antenna repair adds after the last flow repair
(``max fanout violation count 2`` in the flow's final report). Those are left to the ECO, which splits them. The strict antenna deck found nothing on this routed
GDS, and the scan stitching had left no port without a buffer, so the ECO's port and diode queries
found nothing to do here.

ECO on a database with other names (ecotest, eco-other-names)
-------------------------------------------------------------

The ECO was run on the routed base database of run ``release``, built by the previous flow, whose
generated names differ and which still has every class that the named fixes used to handle. With 4
threads and a single round, it found them all by query:

.. code-block:: text

   eco: start, slow setup WNS -0.203 ns, hold WNS 0.128 ns
   eco: start, fast setup WNS 2.530 ns, hold WNS -0.013 ns
   eco: 9 ports buffered: scan_en {scan_in[3]} {scan_in[4]} {scan_in[5]} {scan_in[6]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[7]}
   eco: diode at u_lane\[1\].u_core.u_sram_i.u_macro/A_ADDR[8] for Ant.b_Metal3 (ratio 238.9)
   [INFO RSZ-0035] Found 7 fanout violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.

Judged by ``signoff run -D variant=ecotest --only structure,electrical,slack,antenna,routing,placement,parasitics,clocks,grid``,
electrical, clocks, routing and grid passed, but setup missed by 0.398 ns at slow and one net broke
an antenna rule:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.39812 ns (at least 0), drn_ready to u_drain.drn_data[155]/D

The setup path ran through an ``sg13g2_buf_1`` that the ECO's ``repair_design`` had added, driving
140.6 fF with a slew of 0.89 ns. The antenna net was the input of the buffer at ``scan_in[5]``, at
a cumulative ratio of 679.75 on Metal3 (limit 200).

The ECO had timed its own new nets without wires, so the ``sg13g2_buf_1`` that ``repair_design``
put on a long net looked harmless, and ``insert_buffer`` had put the scan input's buffer far from
its port. The ECO now puts port buffers beside the port, repeats the antenna repair after its
reroute until none is left, and runs a second round on parasitics extracted from its own rerouted
block. That second round first ran in the same session as the extraction, where ``repair_timing``
crashed (signal 11) on this database. The extraction now ends round 1's session, and round 2 reads
it from a SPEF in a session of its own, after the database is written (a database written after
the extraction gave the router non-orthogonal wires, DRT-1010).

Run ``eco-other-names`` is that ECO, as committed, on the same database with 4 threads. Round 2
found what round 1 could not see and resized one cell:

.. code-block:: text

   eco: round 1, after repair, slow setup WNS 0.109 ns, hold WNS 0.168 ns
   eco: round 2 start, slow setup WNS -0.419 ns, hold WNS 0.168 ns
   eco: round 2, after repair, slow setup WNS 0.127 ns, hold WNS 0.168 ns
   eco: left after routing, 0 nets over 8 loads and 0 ports without a buffer

``signoff run -D variant=ecotest3 --only structure,electrical,slack,antenna,routing,placement,parasitics,clocks,grid``
passed all nine checks, and the strict antenna check found no gate:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        39 of 39 items passed, 235 s
   PASS  antenna      1 of 1 items passed, 37 s
   figures: ... setup_slack_ns=0.16871 hold_slack_ns=0.052855
   antenna_strict: 0 items in build/checks/antenna_ecotest3/antenna_strict.lyrdb

.. list-table::
   :header-rows: 1

   * - ECO on the database of run ``release``
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Electrical
     - Antenna
   * - before (ECO's own view, sign-off RC)
     - -0.203
     - -0.013
     - 7 fanout, 2 capacitance, 9 ports
     - 1 gate (strict deck)
   * - one round (``ecotest``, sign-off)
     - -0.398
     - +0.053
     - pass
     - 1 net (check_antennas)
   * - two rounds (``eco-other-names``, sign-off)
     - +0.169
     - +0.053
     - pass
     - pass, strict deck 0

Not judged on this database: drc, lvs, ir, power and the checks of function and logic, which do not
depend on the ECO's way of finding its repairs.

Same database at 4 and 8 threads
--------------------------------

The flow was also built with ``NUM_CORES=4`` in a folder of its own. Its synthesized, placed, tree,
routed and final databases were byte for byte the same as those built with 8 threads, so a thread
count does not give other generated names here. The database of run ``release`` stands in for one
with other names.

Whole runs on the new flow (closure-1, closure-2)
-------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the flow with the one-round ECO (run ``closure-1``) ended
its ``signoff run`` in SIGNOFF PASS with 30 checks passed, ``rebuilt``, ``lock`` and ``goals``
among them. The floorplan check then failed, because it traced each scan chain from its port and
stopped at the new port buffer:

.. code-block:: text

   check_floorplan: FAIL chain 7 runs from scan_in[7] to scan_out[7] through 0 flops

``scripts/flow/check_floorplan.py`` now follows a chain through the buffers at its ports, and
passes on the same database. Run ``closure-2`` is ``make signoff SIGNOFF_ARGS="--record -j 6"``
with the two-round ECO, from the work tree at commit da13d9e. The ECO's round 2 found nothing to
repair on setup there and made three cells anew:

.. code-block:: text

   eco: round 2 start, slow setup WNS 0.249 ns, hold WNS 0.193 ns
   eco: round 2, 3 cells new or changed
   eco: left after routing, 0 nets over 8 loads and 0 ports without a buffer
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   signoff: every check passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``release`` (named fixes)
     - ``closure-2`` (fixes by query)
   * - Setup WNS, every mode and corner (ns)
     - +0.210
     - +0.258
   * - Hold WNS, every mode and corner (ns)
     - +0.053
     - +0.050
   * - Cell area (um2)
     - 730,864
     - 730,557
   * - Power, sustained workload (mW)
     - 50.745
     - 50.710
   * - IR drop, VDD and VSS (%)
     - 0.075, 0.072
     - 0.075, 0.068
   * - ``clk`` insertion and skew, slow (ns)
     - 2.111, 0.516
     - 2.126, 0.581
   * - TopMetal1 straps, worst share of the current limit
     - not judged
     - 2.8%
   * - ``scan_en`` latest arrival in shift, slow (ns, budget 24)
     - not judged
     - 9.265
   * - Flow-generated names in committed files
     - 5 cells in ``flow/eco_fixes.tsv``
     - none

The ``clk`` skew of 0.581 ns is within the limit of 0.6 ns by 19 ps, the smallest margin of any
target in this run. Not run on these databases: a density check (the kit's deck leaves it out of
sign-off) and anything inside the SRAMs.
