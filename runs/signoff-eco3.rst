Whole sign-off run of the final ECO database (signoff-eco3)
============================================================

``signoff run signoff/btf.toml -D variant=eco3 -j 12 --record --out build/signoff/btf_eco3``
judged the database of run ``eco3-3l`` (the ECO with the named fixes and the trunk rerouted, see
the record ``signoff-3l``) with every check, from the committed configuration of commit 50516ec.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  bench        15 of 15 items passed, 10 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  crossings    4 of 4 items passed, 61 s
   PASS  parasitics   3 of 3 items passed, 68 s
   OPEN  electrical   18 of 19 items passed, 71 s
   PASS  corners      12 of 12 items passed, 73 s
   PASS  macros       7 of 7 items passed, 73 s
   PASS  slack        39 of 39 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  constrained  19 of 19 items passed, 130 s
   PASS  clocks       16 of 16 items passed, 130 s
   PASS  exceptions   3 of 3 items passed, 131 s
   PASS  sdc          21 of 21 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 151 s
   PASS  gatesim      22 of 22 items passed, 169 s
   PASS  power        4 of 4 items passed, 202 s
   PASS  routing      6 of 6 items passed, 226 s
   PASS  ir           2 of 2 items passed, 274 s
   PASS  rtl          7 of 7 items passed, 307 s
   PASS  lvs          10 of 10 items passed, 389 s
   PASS  drc          3 of 3 items passed, 1435 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_exc_latency_cycles=8 bench_msps=343.9 synth_cells=45678 die_area_um2=2.9902e+06 core_area_um2=2.9135e+06 cell_area_um2=7.3083e+05 wire_length_um=2.0465e+06 power_mw=50.743 period_ns=8.695 setup_slack_ns=0.20766 hold_slack_ns=0.052034 timed_endpoints=24852 exceptions=10 excepted_endpoints=6198 max_delays_ns=66.085 exc_latency_spread_cycles=0
   SIGNOFF OPEN btf (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Worst path of each mode, corner and kind, from the run's ``timing/MODE/CORNER/*.rpt``:

.. code-block:: text

   func  slow_1p08V_125C  setup +0.208 ns  drn_ready (input port clocked by clk) -> u_drain.drn_data[155] (clk)
   func  slow_1p08V_125C  hold  +0.150 ns  u_lane[2].u_core.u_accum_q.wr_data[31] -> u_lane[2].u_core.u_sram_q.u_macro (clk)
   func  typ_1p20V_25C    setup +1.799 ns  drn_ready (input port clocked by clk) -> u_drain.drn_data[155] (clk)
   func  typ_1p20V_25C    hold  +0.107 ns  u_lane[2].u_core.u_accum_q.wr_data[31] -> u_lane[2].u_core.u_sram_q.u_macro (clk)
   func  fast_1p32V_m40C  setup +2.683 ns  drn_ready (input port clocked by clk) -> u_drain.drn_data[155] (clk)
   func  fast_1p32V_m40C  hold  +0.052 ns  adc_data[44] (input port clocked by clk) -> u_input.beat_data[44] (clk)
   shift slow_1p08V_125C  setup +17.401 ns  rst_n (input port clocked by clk) -> u_lane[2].u_core.u_accum_q.rd_data[15] (path)
   shift slow_1p08V_125C  hold  +0.150 ns  u_lane[2].u_core.u_accum_q.wr_data[31] -> u_lane[2].u_core.u_sram_q.u_macro (clk)
   shift typ_1p20V_25C    setup +19.871 ns  rst_n (input port clocked by clk) -> u_drain.skid_data_1[120] (path)
   shift typ_1p20V_25C    hold  +0.107 ns  u_lane[2].u_core.u_accum_q.wr_data[31] -> u_lane[2].u_core.u_sram_q.u_macro (clk)
   shift fast_1p32V_m40C  setup +21.285 ns  rst_n (input port clocked by clk) -> u_drain.skid_data_1[120] (path)
   shift fast_1p32V_m40C  hold  +0.052 ns  adc_data[44] (input port clocked by clk) -> u_input.beat_data[44] (clk)

The functional setup path is the ``drn_ready`` port into the drain's output registers, which the
port budget of 4.3 ns leaves 4.1 ns inside the block. The hold paths are the SRAM write data behind
its delay cells and an ``adc_`` input at the fast corner.

The one open item is ``btf:electrical:port_buffers`` in ``signoff/pending``: ``scan_out[0]``,
``scan_out[1]``, ``scan_out[2]`` and ``scan_out[7]`` leave their last scan flop with no buffer,
because the ECO's port fix handles input ports only.

Not run in one piece: ``make signoff`` from a clean checkout. The ``eco3`` database was built by
calling ORFS with the same script and inputs as ``make eco``, beside the variant under sign-off.
