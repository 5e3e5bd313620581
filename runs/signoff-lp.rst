Run lp-3: routing, ECO and sign-off of the low-power implementation
===================================================================

Attempt 3 of ``runs/power-lp.rst`` was built from synthesis in ``build/lp3`` at 6 threads
(``make -f lp/lp.mk lp-views LP_BUILD=build/lp3 LP_CORES=6``), routed, taken through the ECO and signed
off from the work tree with ``--record``. Three traps showed on the way, each fixed in a hook of the
implementation's own, and the bus clock's arrival needed a step after the ECO.

Routing and ECO
---------------

Detailed routing ended with no violation, and the released fanout split took two nets that the router's
diodes had put over 8 loads. The ECO then stopped in its first round::

    eco: start, slow setup WNS -0.509 ns, hold WNS 0.035 ns
    eco: round 1, 30 delay stages lift the leaves, clk sinks at slow from 1.845 to 2.274 ns, skew 0.429 ns
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_lane\[2\].u_core.u_accum_q.wr_data\[31\]/Q'.

The clock balance lifted SRAM clock pins by a few ps, and hold repair wanted to delay the path from
the write data register to the SRAM, whose only loads are the wrapper's delay cells, held since the tree
stage. ``lp/flow/eco_source.py`` now gives the ECO a copy of the routed database with those cells free
(624 of them); the ECO then passed both rounds with setup +0.057 ns at slow and hold +0.050 ns at fast
on its own extraction, no net over 8 loads and every port buffered. The setup miss at entry was the
drain's output registers behind the new read-data gating (``u_drain.drn_data[68]/D``), which repair
sized away in the first round.

Bus clock arrival
-----------------

The first sign-off run of this database (32 checks, of which ``faults`` failed, see below) was followed
by the own checks, where the clock tree check found the bus clock late::

    clock_tree: slow: axi_aclk mean arrival 2.261 ns, reference 2.079 ns, difference +0.183 ns (window 0.10), OUTSIDE THE WINDOW

Of the 330 bus registers, 264 now sit behind the new clock gates, whose trees are slower than A1's plain
leaves, and the tree stage had set one root delay stage (an ``sg13g2_dlygate4sd3_1`` driving 550 um to
the tree's root) to meet the ``clk`` crossing registers on placement estimates. ``lp/flow/eco_arrival.tcl``
now chooses the root again after the ECO on extracted parasitics. No single cell came within 0.05 ns
(sd3 2.261, sd2 1.940, sd1 1.855, buf_2 1.477 ns), so an ``sg13g2_buf_2`` beside the sd3 drives the wire::

    eco_arrival: root stage sg13g2_dlygate4sd3_1 with a buf_2 behind it, expected about 2.027 ns
    eco_arrival: after the reroute, axi_aclk mean 2.031 ns at slow, -0.048 ns from A1's

That step reroutes 11 nets with no violation, and the database was reported, streamed and its views
written again.

Sign-off
--------

``signoff run signoff/btf_lp.toml -D build=build/lp3 --record`` on the final database::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 14 s
    SIGNOFF PASS btf-lp: 32 passed; not applicable: levels, record

The earlier run had failed ``faults``: ``lp-signoff`` ran sign-off inside make with the build folder given
on make's command line, the planted fault's build in the copy inherited it through ``MAKEFLAGS`` and
wrote its RTL into this build, and the copy's bench ran on the unchanged RTL. ``lp-signoff`` now runs
sign-off without make's variables.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btf-lp`` (run lp-3)
     - Revision A1 (run release-1.3)
   * - Power, whole run (typical)
     - 46.89 mW
     - 53.55 mW
   * - Power, dwell window (typical)
     - 80.22 mW
     - 88.26 mW
   * - SRAM macros, whole run and window
     - 10.04 and 36.19 mW
     - 10.04 and 36.20 mW
   * - Setup slack, every mode and corner
     - +0.151 ns
     - +0.129 ns
   * - Hold slack, every mode and corner
     - +0.050 ns
     - +0.043 ns
   * - Clock pin slew at typical
     - 123.1 ps
     - 73.1 ps
   * - ``clk`` mean arrival at slow and fast (own check, A1 1.909 and 0.829 ns)
     - 1.991 and 0.857 ns
     - 1.909 and 0.829 ns
   * - ``axi_aclk`` mean arrival at slow and fast (own check, A1 2.079 and 0.843 ns)
     - 2.031 and 0.830 ns
     - 2.079 and 0.843 ns
   * - ``clk`` insertion and skew at slow
     - 2.273 and 0.429 ns
     - 2.164 and 0.429 ns
   * - ``axi_aclk`` insertion and skew at slow
     - 2.136 and 0.435 ns
     - 2.102 and 0.171 ns
   * - Static IR drop
     - 0.079%
     - 0.081%
   * - ``scan_en`` arrival in shift at slow
     - 13.688 ns
     - 11.512 ns
   * - Cells, synthesized
     - 44,785
     - 45,713

The dwell window falls 9.1% below A1's, short of the 10% cut by 0.78 mW (``make lp-power-dwell``, run
``lp-3``)::

    power_window: this part:   80.218 mW, SRAM macros 36.194 mW
    power_window: -9.1% against A1, more than the 79.438 mW allowed (10% below A1)

That item stays open in ``signoff/pending`` after the three attempts of ``runs/power-lp.rst``. The
clock pin slew at typical rose from 73 to 123 ps with the ``buf_4`` trees, inside the 150 ps limit. The
bus clock's skew rose to 0.435 ns because its gated and free registers now sit 0.4 ns apart, inside the
0.6 ns limit.

The clean rebuild of ``make signoff`` with all four parts is run ``release-1.4``
(``runs/release-1.4.rst``): it rebuilt this database byte for byte at 6 threads in ``build/lp``.
The database was built at 6 threads in ``build/lp3``; ``make signoff`` builds the implementation at the
same 6 threads (``LP_CORES``) in ``build/lp``, so that the release run repeats this database.

Release bars
------------

``signoff run signoff/btf_lp.toml -D build=build/lp3 --release`` on the same database (run
``signoff-lp-release``), with the lock and the record compared::

    PASS  drc          3 of 3 items passed, 479 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS btf-lp: 33 passed; not applicable: levels

The kit's extra DRC rules passed in run ``lp-3``.

Rebuild of the ECO stage
------------------------

Run ``lp-3``'s bus clock step was first run by hand on the ECO's database. With the step in
``lp-eco`` as committed (4f2a911), ``make -f lp/lp.mk lp-views LP_BUILD=build/lp3 LP_CORES=6`` ran the
ECO stage again from the routed database (run ``repro-lp``): the ECO database came out byte for byte the
signed-off one, and the LEF, the six Liberty models and the manifest equal ``views/lp/``. Stages before
the ECO were not rebuilt.
