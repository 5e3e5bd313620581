Release 1.4 (release-1.4, signoff-1.4)
=======================================

Release 1.4 is commit d980d46. It adds the low-power implementation ``btf-lp``, a second layout of
revision A1's function for A1's site (Gislaved-BTF specification, section "Low-power
implementation"), beside revisions A0 (``btf``) and A1 (``btf-a1``) and the four-lane derivative
(``btf-4l``), whose inputs stay byte for byte release 1.3's (``make check-released``, 299 files).

Runs
----

Run ``release-1.4`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
d980d46 with an empty build folder, beside the locked limits, and took 210 minutes
(04:03 to 07:34 UTC). It built the derivative from its RTL to its views in the background at 8
threads beside A0's flow at 8 threads; once A0's ECO database and views stood, it built the
low-power implementation from its RTL to its views in the background at 6 threads (``LP_CORES``,
the count of run ``lp-3``) while it made revision A1. It then signed off the four parts one at a
time (``--record`` writes the shared ``runs/signoff.csv``) and ran the own checks of all four:

.. code-block:: text

   signoff: started the four-lane derivative's flow, sign-off and own checks in the background
   signoff: started the low-power implementation's flow, sign-off and own checks in the background
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS btf-4l: 30 passed; not applicable: frozen, levels, faults, record
   a1 map: 37 spares used, 103 spare pins and 3 join pins rewired, 83 nets touched
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS btf-a1: 32 passed; not applicable: levels, record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS btf-lp: 32 passed; not applicable: levels, record
   power_window: revision A1: 88.264 mW, SRAM macros 36.195 mW, over 7400 ns
   power_window: this part:   80.218 mW, SRAM macros 36.194 mW
   power_window: -9.1% against A1, more than the 79.438 mW allowed (10% below A1)
   power_window: FAIL
   4l-signoff: every check passed
   lp-own-checks: every check passed on .../build/lp/results/ihp-sg13g2/btf/lp_eco
   lp-signoff: FAILED: dwell
   signoff: btf-lp FAILED (exit 2, log .../build/signoff_logs/btf-lp-all.log)
   signoff: FAILED: btf-lp

``make signoff`` therefore ended in an error (``make: *** [flow/flow.mk:138: signoff] Error 1``),
naming ``btf-lp``: of all that it runs, the one
check that failed is the low-power implementation's power in the dwell window, the open item
``lp-power-window`` of ``signoff/pending`` (80.218 mW, as in run ``lp-3``). The sign-off runs of all
four parts passed, and every other own check passed on all four.

Every part's first sign-off run compared the lock, since the clone stood beside the locked limits
from the start (in run ``release-1.3`` two parts had to be signed off again for that). Every record
run wrote the rows that were committed: ``runs/signoff.csv`` of the clone equals that of d980d46.

Views and databases
-------------------

Every final database equals the one that an earlier run signed off, byte for byte (SHA-1):

.. list-table::
   :header-rows: 1

   * - Part
     - ECO database (``6_final.odb``)
     - Equal to that of run
   * - ``btf`` (A0)
     - 9b9cb5ab
     - ``release-1.2`` and ``release-1.3``
   * - ``btf-a1``
     - 9f700449
     - ``release-1.3``
   * - ``btf-4l``
     - d6c7a6a7
     - ``signoff-4l`` and ``release-1.3``
   * - ``btf-lp``
     - dcf32194
     - ``lp-3``

The low-power implementation's stages were compared with run ``lp-3``'s as they came: its
synthesis, floorplan, placement and tree databases and its routed ``6_final.odb`` are byte for
byte those of ``build/lp3``. Its global-route database differs by 32 bytes, while its route guide,
SDC and log (but for times) are equal; the routed database that follows it is equal again.

- The rebuilt LEF, six Liberty models and manifest of each part equal those committed in
  ``views/``, ``views/a1/``, ``views/4l/`` and ``views/lp/``: ``rebuilt`` passed 7 of 7 in every
  sign-off run, and the own manifest check found all 8 views of each part in agreement.
- Since the databases are equal, every figure of A0, A1 and the derivative equals run
  ``release-1.3``'s (table in ``runs/release-1.3.rst``) and every figure of ``btf-lp`` equals run
  ``lp-3``'s (``runs/signoff-lp.rst``). The sign-off ``figures:`` lines of this run are equal to
  those runs' lines.

``btf-lp``'s sign-off figures in this run:

.. code-block:: text

   bench_exc_latency_cycles=8 bench_msps=343.9 synth_cells=44785 die_area_um2=2.9902e+06
   core_area_um2=2.9135e+06 cell_area_um2=7.3157e+05 wire_length_um=2.079e+06 power_mw=46.895
   period_ns=8.695 setup_slack_ns=0.15095 hold_slack_ns=0.050418 timed_endpoints=25400
   exceptions=10 excepted_endpoints=6320 max_delays_ns=66.085 exc_latency_spread_cycles=0

Own checks
----------

Every own check passed on all four parts: scan flush of the chains, four-state on RTL and netlist,
clock tree on sign-off's parasitics of each corner, current density, scan enable arrival, no
TopMetal2, strict antenna, manifest, view agreement, slices and floorplan; for A0 the route stage's
fanout guard on its bad block; for A1 the layer XOR against A0, the XOR on a GDS with a moved cell
(failed on base layers, as it must) and the map's two bad inputs (both stopped, as they must); for
``btf-lp`` the clock tree check's comparison of each clock's mean arrival with A1's at slow and
fast (within 0.10 ns).

Release runs
------------

Run ``signoff-1.4`` is ``signoff run CONFIG --release`` for each of the four configurations on the
same databases in the same clone, beside the locked limits, each into its own folder:
``signoff/btf.toml`` and ``signoff/btf_4l.toml`` at ``-j 3`` side by side once their record runs
had ended, ``signoff/btf_lp.toml -D build=build/lp`` at ``-j 6`` and ``signoff/btf_a1.toml`` at
``-j 5``, the last two while the rest of run ``release-1.4`` went on. Each compared the lock and the
record. They leave the kit's extra DRC rules out, as for every release of over 10,000 cells; those
rules passed in run ``release-1.4``'s record runs for all four parts.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-4l: 31 passed; not applicable: frozen, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 20 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-lp: 33 passed; not applicable: levels
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 218 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS btf-a1: 33 passed; not applicable: levels

What stays open
---------------

The low-power implementation's power in the dwell window is 80.218 mW against the 79.438 mW
allowed (10% below A1's 88.264 mW), after three attempts (``runs/power-lp.rst``); it stands in
``signoff/pending`` as ``lp-power-window``. Its whole-run figure, 46.895 mW, meets the goal of
48.0 mW in ``signoff/btf_lp.toml`` (``goals`` passed).
