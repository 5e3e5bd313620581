Run shift-models: timing models of scan shift
=============================================

Run ``shift-models`` is ``make signoff NUM_CORES=8`` in the work tree on commit 030a26b, which adds
the timing models of scan shift (R1 of the release 1.0 review) to release 1.0.1. The flow stages
up to the ECO were up to date, so the databases are those of release 1.0.1; the views stage ran
again, since its scripts changed, and ``make views-commit`` had copied the new models into
``views/`` before the run. The functional models differ from release 1.0.1's in their header only.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults

The view agreement check compared the slow shift model with STA in shift mode (scan_en and
scan_mode high, both clocks at 40 ns, zero port delays, 20 fF):

.. code-block:: text

   views_agree: ok   scan_in[0]       setup  rise model  -0.746 ns, STA  -0.746 ns, difference   +0.0 ps (STA endpoint u_rst_core.first_stage/SCD)
   views_agree: ok   scan_in[0]       hold   rise model   0.823 ns, STA   0.823 ns, difference   -0.0 ps (STA endpoint u_rst_core.first_stage/SCD)
   views_agree: ok   scan_in[7]       setup  rise model  -0.926 ns, STA  -0.926 ns, difference   +0.0 ps (STA endpoint u_rst_axi.first_stage/SCD)
   views_agree: ok   scan_out[0]      output rise model   2.498 ns, STA   2.498 ns, difference   -0.3 ps (STA endpoint scan_out[0])
   views_agree: ok   scan_out[7]      output rise model   3.272 ns, STA   3.273 ns, difference   -0.4 ps (STA endpoint scan_out[7])
   views_agree: 0 failures

(12 shift arcs with both transitions; five shown.)

Every own check of the target passed. The view agreement check's bad input
``views_shift_no_arcs.lib`` (a slow shift model with its timing groups taken out) fails it with
``scan_in[0] has 0 setup_rising arcs from clk, one expected``, in CI.
