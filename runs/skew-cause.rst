Run skew-cause: release 1.0's clock tree on sign-off's parasitics
=================================================================

Databases of run ``release-1.0`` (commit f253314, the ECO database of a clean ``make signoff``),
read with sign-off's parasitics of each corner (``slow_1p08V_125C.spef`` with 1.12 times the
capacitance, ``fast_1p32V_m40C.spef`` with 0.88 times). Commands: ``scripts/checks/clock_tree.tcl``
with ``CLOCK_TREE_SPEF_SLOW`` and ``CLOCK_TREE_SPEF_FAST``, and ``scripts/flow/clock_arrivals.tcl``
with ``scripts/flow/clock_arrivals_report.py`` for the tables in ``runs/skew-cause/``.

Release 1.0 missed the skew target
----------------------------------

::

  clock_tree: slow: clk       4025 sinks, insertion 2.213 ns (limit 2.7), skew 0.624 ns (limit 0.6), earliest 1.589 ns, OVER LIMIT
  clock_tree: slow: axi_aclk   320 sinks, insertion 2.209 ns (limit 2.7), skew 0.048 ns (limit 0.6), earliest 2.161 ns, ok
  clock_tree: fast: clk       4025 sinks, insertion 0.932 ns (limit 2.7), skew 0.233 ns (limit 0.6), earliest 0.699 ns, ok
  clock_tree: fast: axi_aclk   320 sinks, insertion 0.894 ns (limit 2.7), skew 0.022 ns (limit 0.6), earliest 0.871 ns, ok

The specification's skew limit at the slow corner is 0.6 ns, so release 1.0 missed it by 24 ps.
The README of release 1.0 gave 0.581 ns, which is the same check on the flow's own extraction at
nominal capacitance (``6_final.spef``).

Where the early and late sinks are
----------------------------------

``runs/skew-cause/release-1.0-slow.txt`` gives the arrivals by tap and by region. The earliest
sinks are registers of the delay line and the sequencer on the ``a_lanes`` tap (1.589 to
1.705 ns), then the SRAM clock pins of lanes 0 and 1 (1.622 to 1.638 ns) and the drain's skid
registers in channel B (1.644 ns). The latest are the drain's output registers on the ``a_drain``
tap (``drn_data``, ``drn_valid`` and ``drn_last``, 2.158 to 2.213 ns).

How the 0.624 ns arise
----------------------

1. **The drain's weak clock gates.** IHP's only clock gate, ``sg13g2_slgcp_1``, drove the tree of
   up to 194 drain registers. The tree stage split its root buffer into four copies on the gate's
   output, placed at the centroids of their loads up to 180 um away, so the gate's own delay
   reached 0.599 ns (``u_gate_out``) and 0.526 ns (``g_skid[1]``), against 0.271 ns for the copy of
   the same gate in channel B that drives two buffers. These gates put the drain last.
2. **A model that misranks the sinks.** The tree stage lifted every leaf to within 0.45 ns of the
   latest sink on placement estimates. Against sign-off's parasitics that estimate is off by
   +0.301 to +0.562 ns depending on the sink (spread 0.261 ns, standard deviation 0.071 ns;
   ``runs/skew-cause/release-1.0-models.txt``): it reads ``b_drain`` 0.54 ns late and ``front``
   only 0.33 ns late. Estimating the clock wires on Metal4 and Metal5 with 1.12 times the
   capacitance fixes the mean (+0.038 ns) but not the spread (0.285 ns), and so does the
   global-route estimate (0.297 ns). The stages that the global-route estimate under-reads most
   are the drain's gates (by 0.070 and 0.088 ns) and the split buffers behind them (0.034 to
   0.046 ns; ``runs/skew-cause/release-1.0-stages.txt``). The flow's extraction ranks the sinks
   to 0.052 ns.
3. **The window.** The 0.45 ns window left no margin for 2, so the window alone is not the cause:
   on its own estimate the tree stage ended at 0.497 ns.
4. **The long branches and the SRAM pins** add little. The nominal extraction under-reads the
   trunk to the ``a_drain`` tap by 0.031 ns and that to the front tap by 0.019 ns, so the long
   branch costs 0.012 ns of skew. The SRAM clock pins arrive 0.03 to 0.05 ns after the earliest
   registers, so they do not set the skew.

The fix
-------

- The tree stage clones every clock gate by register cluster (region, then squares of the tree's
  200 um buffer distance, at most 32 registers), and each copy sits at its cluster's centroid, so
  no weak gate drives a long net (``flow/clock_trunk.tcl``).
- After global routing, the leaves are lifted again on the global routes with sign-off's
  slow-corner capacitance (1.12 times) and the kit's 20 ohm cut resistance, to within 0.38 ns of
  the latest sink, and timing is repaired on the new arrivals (``flow/clock_balance.tcl``).
- The tree's buffers and their nets are named apart (R4).

The result is in run ``release-1.0.1``.
