Release 1.3 (release-1.3, signoff-1.3)
=======================================

Release 1.3 is commit e60f5a1. It adds the four-lane derivative ``btf_4l`` (sign-off name
``btf-4l``), a second hard macro with revision A1's function at four lanes and eight SRAMs, on an
outline of its own (Gislaved-BTF specification, section "Four-lane derivative"). Revisions A0
(``btf``) and A1 (``btf-a1``) are rebuilt from release 1.2's inputs, which ``make check-released``
holds byte for byte.

Runs
----

Run ``release-1.3`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
e60f5a1 with an empty build folder, and took 147 minutes. It built the derivative from its RTL to
its views in the background at 8 threads, beside A0's flow at 8 threads; then it signed off A0, A1
and the derivative (one at a time, since ``--record`` writes the shared ``runs/signoff.csv``), and
ran the own checks of all three:

.. code-block:: text

   signoff: started the four-lane derivative's flow, sign-off and own checks in the background
   SIGNOFF PASS btf: 29 passed; not applicable: lock, frozen, levels, faults, record
   a1 map: 37 spares used, 103 spare pins and 3 join pins rewired, 83 nets touched
   SIGNOFF PASS btf-a1: 32 passed; not applicable: levels, record
   SIGNOFF PASS btf-4l: 29 passed; not applicable: lock, frozen, levels, faults, record
   4l-signoff: running own checks of the derivative, slices and floorplan included
   4l-signoff: every check passed
   signoff: btf-4l passed
   signoff: every check passed

   real    147m1.362s

The clone had no locked limits beside it when the sign-off runs of ``btf`` and ``btf-4l`` started,
so ``lock`` was not applicable in those two (sign-off found no locked limits to compare with); the
limits were in place when that of ``btf-a1`` started, and its ``lock`` passed.
Both sign-off runs were therefore made again, with ``--record``, on the same databases from a
second fresh clone of e60f5a1 that shares the first clone's build folder and stands beside the
locked limits (``signoff run signoff/btf.toml -j 4 --out build/signoff/btf-lock --record``, and the
same for ``signoff/btf_4l.toml`` into ``build/signoff/btf-4l-lock``, side by side):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS btf-4l: 30 passed; not applicable: frozen, levels, faults, record

Every record run wrote the same rows as those committed: ``runs/signoff.csv`` of both clones
equals that of e60f5a1.

Views and databases
-------------------

- A0's rebuilt LEF, six Liberty models and manifest equal those in ``views/`` byte for byte, and
  its ECO database (``6_final.odb``) equals that of run ``release-1.2`` (SHA-1 9b9cb5ab).
- A1's rebuilt LEF, six Liberty models and manifest equal those in ``views/a1/``.
- The derivative's rebuilt LEF, six Liberty models and manifest equal those in ``views/4l/``, and
  its ECO database equals that of the work tree's run ``signoff-4l`` (SHA-1 d6c7a6a7).
- ``rebuilt`` passed 7 of 7 in every sign-off run, and the own manifest check found all 8 views of
  each part in agreement with the committed manifest.

Sign-off
--------

.. code-block:: text

   btf (A0)                               btf-a1                                 btf-4l (lock rerun)
   PASS  equiv     6 of 6, 67 s           PASS  equiv     6 of 6, 111 s          PASS  equiv     6 of 6, 63 s
   PASS  gatesim  22 of 22, 263 s         PASS  gatesim  24 of 24, 278 s         PASS  gatesim  24 of 24, 1743 s
   PASS  mutants   2 of 2, 314 s          PASS  mutants   2 of 2, 360 s          PASS  mutants   2 of 2, 1898 s
   PASS  lvs      10 of 10, 383 s         PASS  lvs      10 of 10, 456 s         PASS  lvs      10 of 10, 617 s
   PASS  drc       3 of 3, 1403 s         PASS  drc       3 of 3, 1490 s         PASS  drc       3 of 3, 1907 s

The derivative's sign-off figures (``figures:`` line of both of its runs, equal):

.. code-block:: text

   bench_exc_latency_cycles=8 bench_msps=458.1 synth_cells=56592 die_area_um2=3.8558e+06
   cell_area_um2=9.346e+05 wire_length_um=2.6843e+06 power_mw=68.618 period_ns=8.695
   setup_slack_ns=0.12982 hold_slack_ns=0.050517 timed_endpoints=31150 exc_latency_spread_cycles=0

Own checks
----------

Every own check passed on all three parts: scan flush of the 8 chains, four-state on RTL and
netlist, clock tree on sign-off's parasitics of each corner, current density, scan enable
arrival, no TopMetal2, strict antenna (0 items on each), manifest, view agreement, slices and
floorplan; for A0 the route stage's fanout guard on its bad block; for A1 the layer XOR against A0
(metal and via layers up to Metal4 alone changed), the XOR on a GDS with a moved cell (failed on
base layers, as it must) and the map's two bad inputs (both stopped, as they must).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
     - ``btf_4l``
   * - setup WNS, every mode and corner (ns)
     - +0.129
     - +0.129
     - +0.130
   * - hold WNS, every mode and corner (ns)
     - +0.064
     - +0.043
     - +0.051
   * - ``clk`` insertion and skew, slow (ns)
     - 2.164, 0.429
     - 2.164, 0.429
     - 2.283, 0.351
   * - ``clk`` insertion and skew, fast (ns)
     - 0.925, 0.155
     - 0.925, 0.155
     - 0.979, 0.136
   * - ``axi_aclk`` insertion and skew, slow (ns)
     - 2.102, 0.171
     - 2.102, 0.171
     - 2.458, 0.210
   * - ``axi_aclk`` insertion and skew, fast (ns)
     - 0.851, 0.067
     - 0.852, 0.068
     - 1.001, 0.082
   * - ``scan_en`` latest arrival in shift (ns)
     - 11.509
     - 11.512
     - 13.874
   * - scan chains (flops)
     - 581, 6 x 580, 328
     - 581, 6 x 580, 328
     - 725, 724, 724, 725, 724, 724, 724, 330
   * - power, sustained workload (mW)
     - 53.549
     - 53.552
     - 68.618
   * - sustained workload (M samples/s)
     - 343.9
     - 343.9
     - 458.1
   * - wire length (um)
     - 2,096,170
     - 2,101,191
     - 2,684,252
   * - synthesized cells (``synth_cells``)
     - 45,678
     - 45,713
     - 56,592
   * - sliced registers, worst distance from site; ``A_DOUT`` capture
     - 0 um (912); 15.54 um
     - as A0 (placement frozen)
     - 0 um (1,216); 15.54 um

A0's and A1's figures equal those of run ``release-1.2``; the derivative's equal those of run
``signoff-4l-record``.

Release runs
------------

Run ``signoff-1.3`` is ``signoff run signoff/btf.toml --release -j 4``, and the same for
``signoff/btf_a1.toml`` and ``signoff/btf_4l.toml``, side by side in the first clone on the same
databases, each into its own folder, beside the locked limits. Each compared the lock and the
record. They leave the kit's extra DRC rules out, as for every release of over 10,000 cells; those
rules passed in run ``release-1.3`` for all three parts.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-a1: 33 passed; not applicable: levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 836 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-4l: 31 passed; not applicable: frozen, levels, faults

Two of the derivative's figures had no stated cause at the release: its ``axi_aclk`` insertion of
2.458 ns at slow, above the plan's 2.45 ns and its own ``clk`` tree, and the rise of the ``scan_en``
arrival from 11.5 ns (``btf``) to 13.9 ns, both within the limits. Run ``leftovers-1.3`` measures
them on this run's databases: the root delay stages of ``axi_aclk`` were matched to the ``clk`` crossing
registers on placement estimates, which read the derivative's longer ``clk`` trunk slower than sign-off
does, and the ``scan_en`` tree has four more buffer stages on its far branch across the larger die.
