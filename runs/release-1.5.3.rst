Release 1.5.3: btf-lp's clock tree, judged against the A1 that ships, and the ECO's electrical guard
======================================================================================================

Runs ``lp-591e0a8``, ``eco-1.5.3`` and ``signoff-1.5.3``.

Release 1.5.2 left ``btf-lp``'s ``clk`` mean arrival at slow 0.101 ns after revision A1's of the same
run, outside the chip's 0.10 ns window, while ``btf-lp``'s own clock tree check passed at +0.095 ns:
it read A1's means from ``lp/clock_arrival_a1.tsv``, measured on release 1.5.1's A1. The dwell-window
check read release 1.5.1's A1 figure from ``lp/power_window_a1.txt`` in the same way, and the ECO's
arrival step aimed ``axi_aclk`` at release 1.5.1's A1 (2.039 ns), 0.067 ns before release 1.5.2's
(2.094 ns). Release 1.5.3 changes no RTL. It lays out ``btf-lp`` again with a new clock tree, mends
the ECO, which could measure a slew violation and hand it on to sign-off, and builds A0, A1 and the
derivative again from the same inputs.

References from the same run
----------------------------

- A1's own clock tree check writes its means (``build/checks_a1/clock_tree_means.tsv``), and
  ``btf-lp``'s clock tree check holds each clock's mean against them. ``make signoff`` starts
  ``btf-lp``'s own checks only after A1's.
- ``make lp-power-dwell`` runs sign-off's power check over the dwell window on A1's database of the
  same build (``build/signoff/btf-a1-dwell``), then on ``btf-lp``'s, and ``lp/scripts/power_window.py``
  compares the two reports, after checking that both configurations count one window and that each
  report is of the part it should be. ``make signoff`` starts it only after A1's flow.
- ``lp/clock_arrival_a1.tsv`` still steers the ECO's arrival step, so that ``btf-lp`` can be built
  beside A1. ``make lp-arrival-reference LP_A1_RUN=...`` writes it from A1's means, and a new own
  check of ``btf-lp`` (``arrival-reference``) holds it equal to the means of A1's own check in the
  same run.

Release 1.5.2's ``btf-lp`` against release 1.5.2's A1, with the new reference (own clock tree check
on the ECO database and sign-off parasitics of run ``signoff-1.5.2``, A1's means of the same run):

.. code-block:: text

   clock_tree: slow: clk      mean arrival 2.028 ns, reference 1.927 ns, difference +0.101 ns (window 0.10), OUTSIDE THE WINDOW
   clock_tree: slow: axi_aclk mean arrival 2.027 ns, reference 2.094 ns, difference -0.067 ns (window 0.10), ok
   clock_tree: fast: clk      mean arrival 0.874 ns, reference 0.838 ns, difference +0.036 ns (window 0.10), ok
   clock_tree: fast: axi_aclk mean arrival 0.775 ns, reference 0.848 ns, difference -0.073 ns (window 0.10), ok
   clock_tree: FAIL

The reference check on release 1.5.2's ``lp/clock_arrival_a1.tsv`` against release 1.5.2's A1
(``make lp-arrival-reference-bad``, in CI):

.. code-block:: text

   arrival_reference: slow clk      reference 1.9332 ns, revision A1 of this run 1.9272 ns, +0.0060 ns, DIFFERS
   arrival_reference: slow axi_aclk reference 2.0393 ns, revision A1 of this run 2.0942 ns, -0.0549 ns, DIFFERS
   arrival_reference: fast clk      reference 0.8401 ns, revision A1 of this run 0.8380 ns, +0.0021 ns, DIFFERS
   arrival_reference: fast axi_aclk reference 0.8297 ns, revision A1 of this run 0.8475 ns, -0.0178 ns, DIFFERS
   arrival_reference: FAIL

Cause of the late ``clk``
-------------------------

Each ``clk`` sink's path was traced back to the port on release 1.5.2's ECO database of ``btf-lp`` and
of A1 on sign-off's slow parasitics, and each stage's delay summed by cell and by the number of sinks
below it (4,512 ``clk`` register and SRAM pins of ``btf-lp``, 4,577 of A1):

.. code-block:: text

   btf-lp  buf_4 driving 33 to 128 sinks   40 cells  mean stage 0.237 ns  share of the mean 0.113 ns
   btf-lp  buf_4 driving  9 to  32 sinks  164 cells  mean stage 0.197 ns  share of the mean 0.128 ns
   btf-lp  buf_4 driving  1 to   8 sinks 1035 cells  mean stage 0.177 ns  share of the mean 0.191 ns
   A1      buf_8 driving 33 to 128 sinks   73 cells  mean stage 0.175 ns
   A1      buf_8 driving  9 to  32 sinks  210 cells  mean stage 0.155 ns
   trunk to the taps: btf-lp 0.869 ns, A1 0.859 ns

The trunk is A1's; the difference lies below the taps and the clock gates. The tree stage's
downsizing (``lp/flow/cts_repair.tcl``) had taken 268 buffers that drive other buffers to ``buf_4``
(32 in the tap trees, 236 below the gates), where it was meant for leaves, and ``buf_4`` driving the
longer wire of an upper level takes 0.20 to 0.24 ns where ``buf_8`` takes 0.13 to 0.15 ns. The same
database with those 268 buffers at ``buf_8``, timed on sign-off's slow parasitics, gave ``clk`` a mean
of 1.988 ns (+0.061 ns against A1); with the 314 clock buffers at ``buf_4`` that drive a buffer, a
delay cell or a clock gate at ``buf_8``, sign-off's activity at the typical corner gave 47.50 mW
against 46.84 mW (+0.67 mW) by the same reading.

Fix
---

``lp/flow/cts_repair.tcl`` downsizes leaves only (buffers whose output drives no buffer, delay cell
or clock gate), in the trees below the gates and in the tap trees, and first takes every buffer above
the leaves that the builder gave ``buf_4`` to ``buf_8`` (56 in this layout). The leaves, which hold
most of the saving, stay ``buf_4``.

Layout of ``btf-lp`` with the new tree (run ``eco-1.5.3``: the work tree, every part from synthesis,
``btf-lp`` at 4 threads as ``make signoff`` runs it, its ECO at commit 5e4786f):

.. code-block:: text

   cts_repair: 56 buffers above the leaves taken from buf_4 to buf_8
   cts_repair: 784 buffers below the clock gates downsized to buf_4, 0 kept for slew
   cts_repair: 143 of them back to buf_8 at the latest sinks
   cts_repair: 28 tap tree buffers downsized to buf_4, 4 kept for slew
   eco: round 1, 7 delay stages lift the leaves, clk sinks at slow from 1.709 to 2.212 ns, skew 0.504 ns
   eco: round 1, after repair, slow setup WNS 0.129 ns, hold WNS 0.196 ns; fast hold WNS 0.050 ns
   eco_arrival: after the reroute, axi_aclk mean 2.073 ns at slow, -0.021 ns from A1's

A slew violation that the ECO measured and handed on
----------------------------------------------------

The same layout with the ECO of commit 591e0a8 (run ``lp-591e0a8``: this build's routed ``btf-lp``
copied, ``flow/eco.tcl`` and ``lp/flow/eco_arrival.tcl`` of 591e0a8 run on it by hand, then
``signoff run signoff/btf_lp.toml -D build=build/lp591 --only electrical``):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 106 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1] 0.616 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1] 0.616 ns (at most 0.5952)

The pin's net is driven by ``wire13462``, an ``sg13g2_buf_1`` that ``repair_design`` inserted in the
ECO's first round, which times its new nets without wires. The second round read the first round's
extraction at sign-off's scaling, where the pin shows the same 0.616 ns, and its ``repair_design``
reported ``Found 1 slew violations`` and changed no cell: after routing it sizes a net on its own wire
estimate (EST-0027), which it has not. Only the derivative's ECO had a step that works from the
annotated parasitics, and that for capacitance only. So the ECO of any part could leave a violation
that it measured, and sign-off was the first check to fail on it.

Fix:

- ``flow/eco.tcl``'s electrical step (it replaces the derivative's capacitance step): in the last
  round, the driver of every pin over its slew limit at slow or fast, or over its capacitance limit
  (90% of it where a part sets ``BTF_ECO_CAP_UPSIZE``), on the annotated parasitics scaled as
  sign-off's are, gets the next drive of its family, or a buffer where there is none. Rounds before
  the last run it only where a part sets ``BTF_ECO_CAP_UPSIZE``, as the derivative's step ran.
- ``flow/eco_verify.tcl``, the ECO's last step in every part (A0, A1, the derivative and
  ``btf-lp``), after the final report has extracted the ECO's database: it reads that extraction at
  sign-off's scaling and stops the ECO on any pin over its slew or capacitance limit at slow or fast
  and on any net over 8 loads (clock nets too, antenna diodes aside). ``make
  check-eco-electrical-bad``, in ``make signoff``, takes the driver of A0's most loaded
  buffer-driven net to ``sg13g2_buf_1`` and must see the guard stop on it.

On the way, the step's first version looked the pin up with ``get_pins``, which took the path with
escaped brackets as a pattern that matched nothing, so it logged the pin and left it; the guard then
stopped ``btf-lp``'s ECO on the same pin (``eco_verify: over: slew at slow:
u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1] 0.6160 against 0.5952``, ``eco_verify: FAIL``). The
step now finds a row's pin by its path (``sta::find_pin``), and the ECO (run ``eco-1.5.3``) gives:

.. code-block:: text

   eco: round 2, 1 of 167672 pins over their slew limit at slow
   eco: u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1] at slew 0.616 ns of 0.5952 at slow, driver wire13462/X sg13g2_buf_1 to sg13g2_buf_2
   eco_verify: slew        at slow 167674 pins, 0 over the limit, worst 92.3% of its limit at u_lane[0].u_core.u_sram_i.u_macro/A_ADDR[8]
   eco_verify: capacitance at slow  50448 pins, 0 over the limit, worst 93.8% of its limit at place11960/X
   eco_verify: fanout, 0 nets over 8 loads
   eco_verify: PASS

In A0's ECO (run ``eco-1.5.3``, commit a153e7d) the last round measured no pin over a limit and changed nothing; the
guard passed (worst slew 82.6% and worst capacitance 92.7% of the limit at slow), and A0's and A1's
views came out byte-equal to release 1.5.2's. The derivative's rounds made the same changes as in
release 1.5.2 (round 3 took ``wire17965`` from ``buf_1`` to ``buf_2`` at 305.1 fF). The guard's bad
input on A0's database:

.. code-block:: text

   eco_verify: bad input, fanout13471 sg13g2_buf_2 at 427.6 fF taken to sg13g2_buf_1
   check-eco-electrical-bad: the guard stopped on fanout13471, as it must

Order of the Liberty models' timing groups
------------------------------------------

The derivative's views of run ``eco-1.5.3`` equalled release 1.5.2's but for its three shift models,
in which the two timing groups of ``rst_n`` and of ``axi_aresetn`` (one for ``clk``, one for
``axi_aclk``) came with ``clk`` first, where release 1.5.2 had ``axi_aclk`` first; the values are
equal. They were committed at 37562b6, and run ``signoff-1.5.3`` then wrote ``axi_aclk`` first again
from the same database, so the writer does not fix that order and sign-off's rebuilt check compares
the groups in order:

.. code-block:: text

   FAIL  rebuilt      4 of 7 items passed, 1 s
           fail views/4l/btf_4l_shift_slow.lib: 12 entries differ from build/views_4l/btf_4l_shift_slow.lib: btf_4l/axi_aresetn/timing/related_pin (clk against axi_aclk), ...

``scripts/views/liberty_order.py``, run by ``scripts/views/views.mk`` after each model is written,
sorts such a pin's groups by related pin and stops on a pin layout it does not know (a model cut
off after 20,000 characters stops it: ``a timing group of pin adc_data[45] is not closed``). The
committed models of all four parts were put in that order by the same script at 44ff03c.

Results (signoff-1.5.3)
-----------------------

A clean clone of commit 37562b6 with an empty ``HOME`` ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_LOCK=`` (flows at 6, 5 and 4 threads side by side, sign-off runs side by side without the
record lock), from 02:56 to 05:38.

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off
     - Setup, hold WNS (ns)
     - Power (mW)
     - Own checks
   * - ``btf``
     - SIGNOFF PASS, 29 passed
     - +0.140, +0.061
     - 54.59
     - all passed; the ECO guard's bad input stopped it on ``fanout13471``
   * - ``btf-a1``
     - SIGNOFF PASS, 31 passed
     - +0.140, +0.019
     - 54.59
     - all passed; layer XOR, its bad input and the map's bad input passed
   * - ``btf-lp``
     - SIGNOFF PASS, 31 passed
     - +0.115, +0.049
     - 47.83
     - all passed: clock tree against this run's A1, dwell window 82.332 mW against 83.123 mW allowed
       (A1 92.358 mW, 10.9% below), arrival reference equal
   * - ``btf-4l``
     - 28 passed, rebuilt failed on the order of the groups above
     - +0.072, +0.051
     - 71.04
     - all passed

A0's, A1's and the derivative's sign-off figures equal run ``signoff-1.5.2``'s (``runs/signoff.csv``
changes only in ``btf-lp``'s rows). ``btf-lp``'s views equal those committed from run ``eco-1.5.3``.

.. code-block:: text

   clock_tree: slow: clk      mean arrival 1.963 ns, reference 1.927 ns, difference +0.036 ns (window 0.10), ok
   clock_tree: slow: axi_aclk mean arrival 2.073 ns, reference 2.094 ns, difference -0.021 ns (window 0.10), ok
   clock_tree: fast: clk      mean arrival 0.853 ns, reference 0.838 ns, difference +0.015 ns (window 0.10), ok
   clock_tree: fast: axi_aclk mean arrival 0.847 ns, reference 0.848 ns, difference -0.000 ns (window 0.10), ok
   power_window: revision A1: 92.358 mW, SRAM macros 36.196 mW
   power_window: btf-lp:      82.332 mW, SRAM macros 36.196 mW
   power_window: -10.9% against A1, within the 83.123 mW allowed (10% below A1)

Then, in the same clone at commit e1e4dc0 (the group order), the views of all four parts were built
again from that run's ECO databases (the views stage alone for ``btf-lp`` and the derivative, ``make
-f scripts/views/views.mk views-build`` for A0 and A1, since an interrupted start of ``make views``
had removed A0's synthesis stamp), and ``signoff run ... --only rebuilt`` passed for each (7 of 7
items); their manifests equal the committed ones. So the derivative's sign-off passed every check,
but not in one run at one commit.

Not run for this release: ``--release``; the kit's maximal deck on the whole die of any part (the own
check runs it on the SRAM frame); the lock check in the clone (``signoff lock`` passes in the work
tree); a second whole ``make signoff`` at e1e4dc0. The guard reads the flow's extraction at slow and
fast, not sign-off's, and not the typical corner.
