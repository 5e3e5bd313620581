make signoff from a clean checkout (release, signoff-release)
=============================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit cfbb8b4 with no
``build/`` folder. It took 68.6 minutes of wall time (281 minutes of processor time): every flow
stage from synthesis to the ECO database, ``signoff run signoff/btf.toml --record``, and each of
the project's own checks. The target ended with ``signoff: every check passed``.

Sign-off
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        15 of 15 items passed, 8 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  crossings    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  electrical   19 of 19 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  slack        39 of 39 items passed, 61 s
   PASS  corners      12 of 12 items passed, 61 s
   PASS  macros       7 of 7 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 73 s
   PASS  clocks       16 of 16 items passed, 110 s
   PASS  constrained  19 of 19 items passed, 110 s
   PASS  exceptions   3 of 3 items passed, 111 s
   PASS  sdc          21 of 21 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 132 s
   PASS  gatesim      22 of 22 items passed, 135 s
   PASS  power        4 of 4 items passed, 176 s
   PASS  routing      6 of 6 items passed, 198 s
   PASS  ir           2 of 2 items passed, 236 s
   PASS  rtl          7 of 7 items passed, 276 s
   PASS  lvs          10 of 10 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1358 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_exc_latency_cycles=8 bench_msps=343.9 synth_cells=45678 die_area_um2=2.9902e+06 core_area_um2=2.9135e+06 cell_area_um2=7.3086e+05 wire_length_um=2.0465e+06 power_mw=50.745 period_ns=8.695 setup_slack_ns=0.21032 hold_slack_ns=0.052994 timed_endpoints=24852 exceptions=10 excepted_endpoints=6198 max_delays_ns=66.085 exc_latency_spread_cycles=0
   SIGNOFF PASS btf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote. The clone lay outside the work tree, where
the lock has nothing to compare, so the same databases were judged again from the work tree
(run ``signoff-release``, below).

``signoff run signoff/btf.toml -D variant=release -j 12 --out build/signoff/btf_release`` from the
work tree at commit cfbb8b4 (only documents changed in it), with ``results/.../release`` a link to the clone's ECO results and
the work tree's synthesized netlist, which equals the clone's but for the source paths in its
``src`` attributes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7.3086e+05 wire_length_um=2.0465e+06 power_mw=50.745 period_ns=8.695 setup_slack_ns=0.21032 hold_slack_ns=0.052994 ...
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``6_final.odb`` of this run is byte for byte that of ``eco4-3l``, which ran the same ECO with
6 threads on the earlier session's routed database (record ``eco4``).

Worst path of each mode, corner and kind (``slack`` items of the report):

.. code-block:: text

   func  slow_1p08V_125C  setup +0.210 ns  drn_ready -> u_drain.drn_data[155]/D
   func  slow_1p08V_125C  hold  +0.150 ns  u_lane[2].u_core.u_accum_q.wr_data[31]/Q -> u_lane[2].u_core.u_sram_q.u_macro/B_DIN[31]
   func  typ_1p20V_25C    setup +1.801 ns  drn_ready -> u_drain.drn_data[155]/D
   func  typ_1p20V_25C    hold  +0.107 ns  u_lane[2].u_core.u_accum_q.wr_data[31]/Q -> u_lane[2].u_core.u_sram_q.u_macro/B_DIN[31]
   func  fast_1p32V_m40C  setup +2.684 ns  drn_ready -> u_drain.drn_data[155]/D
   func  fast_1p32V_m40C  hold  +0.053 ns  adc_data[44] -> u_input.beat_data[44]/D
   shift slow_1p08V_125C  setup +19.333 ns rst_n -> u_sync_core_reset.first_stage/D
   shift slow_1p08V_125C  hold  +0.150 ns  u_lane[2].u_core.u_accum_q.wr_data[31]/Q -> u_lane[2].u_core.u_sram_q.u_macro/B_DIN[31]
   shift typ_1p20V_25C    setup +21.128 ns rst_n -> u_sync_core_reset.first_stage/D
   shift typ_1p20V_25C    hold  +0.107 ns  u_lane[2].u_core.u_accum_q.wr_data[31]/Q -> u_lane[2].u_core.u_sram_q.u_macro/B_DIN[31]
   shift fast_1p32V_m40C  setup +22.137 ns rst_n -> u_sync_core_reset.first_stage/D
   shift fast_1p32V_m40C  hold  +0.053 ns  adc_data[44] -> u_input.beat_data[44]/D
   func  slow_1p08V_125C  recovery +2.956 ns u_rst_core.second_stage/Q -> u_drain.drn_data[128]/RESET_B

The functional setup path is still the ``drn_ready`` port into the drain's output registers,
whose port budget leaves 4.1 ns inside the block. The shift mode's setup path is the reset input
into its synchronizer, which the shift mode's SDC bounds by a ``set_max_delay`` of 40 ns.

The project's own checks
------------------------

.. code-block:: text

   scan_flush: 8 chains shift, lengths 574 573 573 574 573 573 573 320
   scan_flush: PASS
   four_state: no control or data output is X or Z after both resets       (RTL, then 6_final)
   clock_tree: slow: clk       4025 sinks, insertion 2.111 ns (limit 2.7), skew 0.516 ns (limit 0.6), earliest 1.595 ns, ok
   clock_tree: slow: axi_aclk   320 sinks, insertion 2.153 ns (limit 2.7), skew 0.038 ns (limit 0.6), earliest 2.115 ns, ok
   clock_tree: fast: clk       4025 sinks, insertion 0.971 ns (limit 2.7), skew 0.235 ns (limit 0.6), earliest 0.737 ns, ok
   clock_tree: fast: axi_aclk   320 sinks, insertion 0.917 ns (limit 2.7), skew 0.020 ns (limit 0.6), earliest 0.897 ns, ok
   current_density: Metal1     worst 0.0398 mA against 0.4400 mA (0.440 um), 9.1% of the limit    (VDD)
   current_density: Metal1     worst 0.0439 mA against 0.4400 mA (0.440 um), 10.0% of the limit   (VSS)
   no_topmetal2: nothing on TopMetal2 or TopVia2
   antenna_strict: 0 items in .../checks/antenna/antenna_strict.lyrdb
   check_slices: 912 registers, worst 0.00 um from a site, worst capture register 15.54 um from its pin
   check_floorplan: pass

The current density check read sign-off's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of this
run. Those come from a static analysis that takes the TopMetal1 straps as ideal supplies, so the
straps themselves carry no current there (``TopMetal1 worst 0.0000 mA``) and are not judged by it.

Left out, as the tools say
--------------------------

- ``drc``: "density was not checked"; the SRAMs are black boxes to DRC and LVS.
- ``rtl`` and ``equiv``: compared with ``scan_en`` = 0 only, scan outputs not compared; 5 of 15,520
  compare points of ``rtl`` (``u_drift.mean[0..4]``) rest on 20,000 random cycles, not a proof.
- ``mutants``: survivors 18, 27, 108 and 110, listed with reasons in the verification guide.
- ``power``: activity from a run without cell delays, so glitch power is left out.
