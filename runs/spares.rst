Runs spares-1 and spares-2: spare cells for metal-only fixes
=============================================================

Both runs build the whole flow from an empty build folder in a worktree of the repository, with
the spare cells of ``flow/spares.tsv`` made by ``flow/spares.tcl`` during global placement (R8 of
the release 1.0 review), and then run ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. They
are not a release: the clean-clone run of release 1.1 and ``signoff run --release`` are still to be
made, and R5 is still open.

``spares-1`` (commit 6621799 of the worktree's branch):

.. code-block:: text

   spares: 56 spare flops made
   scan: chain 0 in clk has 581 flops
   scan: chain 7 in axi_aclk has 328 flops
   spares: 419 spare gates made, 119 tie nets held
   check_slices: 912 registers, worst 0.00 um from a site
   eco: round 2, clk sinks at slow from 1.736 to 2.164 ns, skew 0.428 ns
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   antenna_strict: Ant.b_Metal3 gate (104.3,501.73;104.3,502.15;104.43,502.15;104.43,501.73), largest ratio 201.1
   signoff: FAILED: antenna

Sign-off passed, with no entry for the spares (structure and equivalence among its checks), and
every own check passed but the strict antenna check. Its one gate over the limit is the input of
the hold delay cell that is the first cell of ``adc_data[33]``, at a ratio of 201.1. The strict
list of the routed base had named it, but the ECO put no diode there: its query took a net as
driven only when a cell drove it, and this net is driven from the port. The ECO now counts a port
as a driver (``flow/eco.tcl``).

``spares-2`` is the same build with that ECO, from the ECO stage on (commit 39a8808 of the branch;
``make views``, ``make views-commit``, then ``make signoff``):

.. code-block:: text

   eco: diode at hold12558/A for Ant.b_Metal3 (ratio 201.1)
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   clock_tree: slow: clk       4073 sinks, insertion 2.164 ns (limit 2.7), skew 0.428 ns (limit 0.6), earliest 1.736 ns, ok
   clock_tree: slow: axi_aclk   328 sinks, insertion 2.102 ns (limit 2.7), skew 0.171 ns (limit 0.6), earliest 1.931 ns, ok
   clock_tree: fast: clk       4073 sinks, insertion 0.925 ns (limit 2.7), skew 0.155 ns (limit 0.6), earliest 0.770 ns, ok
   antenna_strict: 0 items
   signoff: every check passed

Figures of ``spares-2`` beside release 1.0.1 (slow corner unless said):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0.1``
     - ``spares-2``
   * - Spare cells, tie cells
     - 0, 0
     - 475, 119
   * - Setup WNS, every mode and corner (ns)
     - +0.152
     - +0.128
   * - Hold WNS (ns)
     - +0.054
     - +0.064
   * - ``clk`` insertion and skew, sign-off's parasitics (ns)
     - 2.147, 0.434
     - 2.164, 0.428
   * - ``axi_aclk`` insertion and skew (ns)
     - 2.110, 0.042
     - 2.102, 0.171
   * - Cell area (um2)
     - 738,735
     - 750,276
   * - Power, sustained workload, typical (mW)
     - 52.34
     - 53.55
   * - IR drop, VDD and VSS
     - 0.069%, 0.068%
     - 0.081%, 0.069%

The spare flops of the bus cluster sit on the ``axi_aclk`` port's tree like any bus register, and
they raise that clock's skew at slow from 0.042 ns to 0.171 ns, within the 0.6 ns limit. The
detailed router again added diodes that took two nets over 8 loads (one of 15 loads with 8
diodes, one of 9 with 1), which the ECO split: R5 stands open.
