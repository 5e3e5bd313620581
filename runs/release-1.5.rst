Release 1.5: the mended RTL laid out again (mend-1.5, signoff-1.5)
===================================================================

Release 1.5 mends two faults of the RTL in every part (Gislaved-BTF design review, section "Release
1.5 review"): the lane accumulator lost the sums of turns of 1 to 3 beats (R15-ACC), and the bus
slave completed a write or read whose valids fell before its handshake edge (R15-AXI). Each part
built from the RTL was laid out again in the work tree: A0 from its RTL with A0's settings, A1 on
A0's new database by the metal-only map and route, the derivative and ``btf-lp`` from their RTL.

Function before the layouts
---------------------------

The new bench cases fail on release 1.4's RTL and pass on the mended RTL, on every part:

.. code-block:: text

   btf_tb: MISMATCH at line 11438 (99464.848 ns): packet 4 beat 1 expected 000000000000000000145ebd0078b61cffe6698bff87270d00047c9e0024bdb8 got 00000000000000000002c1220011cfbefffd263bfff35e2a000052c40002b6a9
   btf_tb: MISMATCH at line 21882 (190285.872 ns): read 66 of 0x34: rresp 0 rdata 00000000, expected 0 00000001   (A0)
   btf_tb: MISMATCH at line 21882 (190285.872 ns): read 66 of 0x34: rresp 0 rdata 00000008, expected 0 00000001   (A1, btf_4l)
   btf_tb: MISMATCH at line 22580 (196355.680 ns): exc_data expected 000000000000 got 046a02350000

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.4's RTL
     - Mended RTL
   * - A0, 11 runs
     - ``malformed`` and ``reset_bus`` fail
     - 0 failed
   * - A1, 12 runs
     - ``malformed`` and ``reset_bus`` fail
     - 0 failed
   * - ``btf_4l``, 12 runs
     - ``malformed`` and ``reset_bus`` fail
     - 0 failed
   * - ``btf-lp``, 12 runs
     - ``malformed`` and ``reset_bus`` fail
     - 0 failed

Five more seeded runs with dwell turns of 1 to 5 beats and random gaps, made outside the committed
vectors, passed on the mended RTL and failed on release 1.4's (11 to 15 mismatched beats each). The
side-by-side check of A1's and ``btf-lp``'s RTL passed 6 of 6 seeds.

Flow traps of the first layouts
-------------------------------

The first version of the accumulator took its valid flags and the gate of its forwarding registers
from the SRAM write enable. That net is held (dont_touch) for the SRAM wrapper's hold delay cells,
and three flows stopped on it:

.. code-block:: text

   clock_trunk: u_lane\[0\].u_core.u_accum_i.u_gate_write.u_cell cloned, 5 groups of 20/11/5/4/1 registers
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_lane\[0\].u_core.sram_wr_en_i
   Error: cts.tcl, 6 ODB-0373

After the clock trunk scripts were made to lift a held enable's mark while a gate copy joins it, the
global route's ``repair_design`` split the net's loads, which now exceeded 8, and stopped at a
held delay cell in A0, the derivative and ``btf-lp`` alike:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lane\[2\].u_core.u_sram_i.u_delay_wr_en/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_lane\[2\].u_core.sram_wr_en_i
   Error: global_route.tcl, 121 RSZ-3006

The accumulator now keeps the last three writes shifted on the write stage's own clock gate, with
no valid flag (a matching sum that has already landed equals its SRAM word), so the write enable
gains no load. The new registers also moved the serpentine order, and a chain of the derivative
ended on a write data register whose Q net is held:

.. code-block:: text

   spares: 477 spare gates made, 135 tie nets held
   [ERROR ODB-0375] Attempt to disconnect bterm of dont_touch net u_btf.u_lane\[0\].u_core.u_accum_q.wr_data\[31\]$_DFF_PN0_.Q
   Error: global_place.tcl, 78 ODB-0375

The released scan stitch now moves such registers from a chain's end to its start, as the
low-power copy did (``scan: chain 5 starts with 5 registers that would have ended it on a held
net`` in ``btf-lp``), and the low-power flow uses the released file.

The mended netlist derives a larger core at 54% utilization (A0: 2,183.52 x 1,364.58 um), while
the locked die areas hold each part to its outline at RTL freeze. ``flow/outline.tcl`` now keeps a
core given in ``BTF_FROZEN_CORE``:

.. code-block:: text

   outline: frozen core 2159.04 x 1349.46 um in place of the derived 2183.52 x 1364.58 um
   outline: utilization in the core                      0.5524
   check_floorplan: PENDING utilization at floorplan 0.5526, target 0.54 +- 0.01, in the frozen core (signoff/pending: floorplan-utilization)

The floorplan check holds the core to the frozen size and reports the utilization as pending
(``floorplan-utilization`` in ``signoff/pending``).

Layouts
-------

Each part ran from its RTL to its views in the work tree, A0 and the derivative at 8 threads and
``btf-lp`` at 6 (the pinned counts of ``make signoff``), then its sign-off run with ``--record`` at
6 threads. A0's ECO stage ran a second time after ``flow/eco.tcl`` gained the derivative's margin
variable, and its rebuilt views equal the committed views and manifest (``manifest: all 8 views
agree``).

.. code-block:: text

   eco: round 2, after repair, slow setup WNS 0.140 ns, hold WNS 0.169 ns        (btf-4l)
   eco_arrival: after the reroute, axi_aclk mean 2.101 ns at slow, -0.002 ns from A1's        (btf-lp)
   a1 map: 38 spares used, 106 spare pins and 3 join pins rewired, 84 nets touched
   a1 route: 84 nets routed in 1 attempts, 0 obstructions used and removed (84 s)
   mask_xor: changed as a metal-only ECO may: Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0
   mask_xor: no base layer, TopVia1, TopMetal1, TopVia2 or TopMetal2 changed

A1's map first used the port net of ``s_axi_arready`` (A1's LEF then differed from A0's in antenna
data) and then ``core_out_of_reset``, which runs on Metal5 (the Metal5 and Via4 masks changed).
The map now passes over both kinds of net, and the layout above is the third.

Sign-off runs
-------------

.. code-block:: text

   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF FAIL btf-4l (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout16119/X 310.6 fF (at most 300), u_btf.u_delay.lane_mode[6]/Q 310 fF (at most 300)
   SIGNOFF FAIL btf-lp (not signed off): 30 passed; failed: drc, goals; not applicable: levels, record
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (319.68, 435.37) in btf
           fail power_mw: 48.709 (at most 48)

The derivative's three pins were listed in ``signoff/pending`` after its run; a run of the
electrical check alone then reads them as open. Its ECO found 11 and then 9 capacitance
violations and reported them repaired with 4 and 1 buffers, with a margin of 5% and again with
15%, while the three long ``lane_mode`` nets stayed over. ``btf-lp``'s notch lies within one net's
own Metal2 (``_34755_``), and its workload power misses the goal of ``signoff/btf_lp.toml`` by
0.71 mW; both stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btf`` (A0)
     - ``btf-4l``
     - ``btf-lp``
   * - setup WNS, slow (ns)
     - +0.139
     - +0.077
     - +0.233
   * - hold WNS, fast (ns)
     - +0.052
     - +0.051
     - +0.039
   * - power, sustained workload (mW)
     - 54.78
     - 71.74
     - 48.71
   * - synthesized cells
     - 46,899
     - 58,513
     - 46,031
   * - cell area (um2)
     - 792,931
     - 998,611
     - 777,250
   * - release 1.4's power (mW)
     - 53.5
     - 68.6
     - 46.9

In the dwell window of the workload (26,300 to 33,700 ns) A1 takes 92.554 mW (run
``a1-dwell-1.5``, against 88.264 mW before the mend) and ``btf-lp`` 84.871 mW, 8.3% below A1 where
the goal is 10% (``lp-power-window`` in ``signoff/pending``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - ``btf`` (A0)
     - every own check passed (scan flush, four-state, clock tree, current density, scan enable,
       TopMetal2, strict antenna, manifest, view agreement, slices, floorplan with the utilization
       pending); the manifest and view agreement checks were run again once the ECO stage had
       rebuilt the database
   * - ``btf-a1``
     - every own check passed, on A0's floorplan and placement for the floorplan check; the layer
       XOR against A0, the XOR on a GDS with a moved cell (failed on base layers, as it must), the
       map's two bad inputs (both stopped) and the route stage's fanout guard on its bad block (A0)
       passed as well
   * - ``btf-4l``
     - every own check passed, the floorplan check with the utilization pending
   * - ``btf-lp``
     - clock tree (``clk`` +0.125 ns from A1's mean at slow) and strict antenna (two gates at
       201.4) failed, the dwell window (84.871 mW against 83.299 mW) failed; every other own check
       passed

Release runs
------------

Run ``signoff-1.5-release`` is ``signoff run CONFIG --release -j 6`` for ``signoff/btf.toml`` and
``signoff/btf_a1.toml`` on the same databases, side by side, each into its own folder. Both
compared the lock and the record (the rows that ``signoff-1.5`` wrote) and left the kit's extra DRC
rules out, as for every release of over 10,000 cells; those rules passed in ``signoff-1.5``.

.. code-block:: text

   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS btf-a1: 33 passed; not applicable: levels

Closing the derivative and btf-lp (runs cap-4l and lp-6)
--------------------------------------------------------

``repair_design`` in the ECO sizes a net on its own wire estimate, and after routing there is none
(``EST-0027 no estimated parasitics``), so it counted the derivative's long ``lane_mode`` and
``lane_slot`` nets as repaired. ``flow/eco.tcl`` now reads each driver's load at slow from the
annotated parasitics, scaled as sign-off's are, and gives each driver past 90% of its Liberty limit
the next drive of its family that mapping may use, or a ``buf_4`` beside it where the registers'
larger sizes are kept out of mapping. Only the derivative sets the step (``BTF_ECO_CAP_UPSIZE`` in
``4l/4l.mk``). Run ``cap-4l`` reran its ECO stage:

.. code-block:: text

   eco: round 1, 9 of 64756 pins over 90% of their capacitance limit at slow
   eco: fanout16119/X at 340.9 fF of 300, sg13g2_buf_1 to sg13g2_buf_2
   eco: u_btf.u_delay.lane_mode[6]/Q at 310.0 fF of 300, a buffer takes its loads
   eco: u_btf.u_delay.lane_slot[4]/Q at 300.9 fF of 300, a buffer takes its loads
   eco: round 2, 1 of 64798 pins over 90% of their capacitance limit at slow
   eco: round 2, after repair, slow setup WNS 0.137 ns, hold WNS 0.169 ns
   SIGNOFF PASS btf-4l: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btf-4l: 31 passed; not applicable: frozen, levels, faults        (--release)

Sign-off's largest load is now 264.9 fF (``place14683/X``), every own check passed, the views were
committed again (the LEF is unchanged), and the capacitance rows left ``signoff/pending``. The first
run of this sign-off went into a folder of its own while the own checks still read the default one,
so its scan enable check read the old parasitics (``1 of 1131 drivers ... have no parasitics``); the
``4l-signoff`` and ``lp-signoff`` targets now pass their sign-off folder to the own checks. A0's ECO
stage ran again with the new ``flow/eco.tcl`` and wrote A0's database byte for byte (SHA-256
``d73865d8...``), with views equal to the committed ones. Revision A1's map and route then ran again
on it and wrote A1's database byte for byte (``9669c398...``), with views equal to ``views/a1``.

``btf-lp``'s RTL patch keeps the two older sums of each accumulator for slots 0 to 2 only
(``runs/power-lp.rst``, design review rows R15-PWR and R15-LPFLOW), and the layout was made again
from synthesis in ``build/lp6`` (run ``lp-6``). Its first route stopped in the released fanout
split on the SRAM wrapper's held read-enable delay cell (``RSZ-3006`` on ``sram_rd_en_i``, 14 loads
with 8 diodes), so the route stage takes the derivative's split. Its first ECO left the bus clock's
new root buffer net without a route, and the arrival step read the mean 0.276 ns early:

.. code-block:: text

   eco_arrival: after the reroute, axi_aclk mean 1.827 ns at slow, -0.276 ns from A1's
   0 open:                                   (the unrouted-net test on signoff-1.5's database)
   1 open: axi_aclk_root_drive_net13683      (the same test on this database)
   eco_arrival: after the reroute, axi_aclk mean 2.117 ns at slow, +0.014 ns from A1's   (second ECO)

The step now starts the incremental route before it changes a cell and stops on a net with no
route. Sign-off of ``lp-6``:

.. code-block:: text

   SIGNOFF FAIL btf-lp (not signed off): 31 passed; failed: mutants; not applicable: levels, record
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   power_window: -12.4% against A1, within the 83.299 mW allowed (10% below A1)
   clock_tree: slow: clk      mean arrival 2.045 ns, reference 1.911 ns, difference +0.134 ns (window 0.10), OUTSIDE THE WINDOW

The goals (47.20 mW), DRC (no notch), strict antenna (no gate over) and the dwell window now pass,
and those rows left ``signoff/pending``. The mutant score and the ``clk`` arrival are pending (open
items in the README). The first sign-off of ``lp-6`` was made with ``LP_BUILD=build/lp6`` given to
make: it judged the bench, mutants, coverage and RTL equivalence on the RTL in ``build/lp/rtl``,
which still held the earlier patch (600 registers differed), and its planted fault's copy wrote into
``build/lp6/rtl``. ``build/lp/rtl`` was written again from the new patch, ``lp-signoff`` now drops
``LP_BUILD`` from the sign-off run's environment, and the run above is the second.

Rebuild from a clean clone (run rebuild-1.5)
--------------------------------------------

A clean clone of commit fe189f1, with an empty build folder, ran ``make -f 4l/4l.mk 4l-views
D4L_CORES=8`` and ``make -f lp/lp.mk lp-views LP_CORES=6`` side by side (about 70 minutes). Both
ECO databases equal those of ``cap-4l`` and ``lp-6`` byte for byte (SHA-256 ``ee457d62...`` and
``7f2e8f43...``), and every committed view and manifest of ``views/4l`` and ``views/lp`` equals the
rebuilt one. As in release 1.4, the global-route databases differ from the first builds' while every
later database is equal; this was not chased.

What was not run
----------------

``make signoff`` of all four parts from a clean clone: A0's and A1's databases are shown to rebuild
only from their ECO and A1 stages in the work tree (A0's ECO ran three times with the same views),
and the derivative's and ``btf-lp``'s from a clean clone without their sign-off runs; ``signoff run
--release`` on ``btf-lp``, which has open items; the equivalence of ``btf-lp``'s netlist against A1's
beyond its own RTL check and the side-by-side check of the two RTL versions; a sign-off run of A0
and A1 after their stages ran again, since their databases and views came out byte for byte those
of ``signoff-1.5``.
