Runs lp-cts-1 to lp-3: power attempts of the low-power implementation
=====================================================================

Each attempt is judged at the tree stage with ``make -f lp/lp.mk lp-power-estimate``: sign-off's own
simulation of that stage's netlist gives the workload's activity (its power check writes the activity and
then stops, because the database has no routes), and ``lp/scripts/power_estimate.tcl`` takes the typical
corner, the specification's port drivers and loads, and wires estimated from placement. Revision A1 is
estimated the same way on revision A0's tree-stage database, since A1 changes only spare cells on metal.
On A1 the estimate reads 53.8 mW over the whole run and 88.6 mW in the dwell window, against sign-off's
53.55 and 88.26 mW on the routed database (run ``power-a1``), so the estimate is about 0.3 mW high on both.

The goals, from sign-off's figures: 48.0 mW over the whole run, and 79.4 mW in the dwell window (10%
below A1's 88.26 mW).

Attempt 1: gate the holding registers, buf_4 below the taps (run lp-cts-1)
---------------------------------------------------------------------------

The RTL patch (``lp/rtl.patch``) puts the seven register groups of the ranked cause 2 in
``runs/power-a1.rst`` behind seven new clock gates, each with the existing gate module and ``scan_en``
as its test enable: the sequencer's configuration copy, next and present increment, and header with the
step count, and the bus interface's register file, write capture and read data (551 flip-flops). The
twelve bench runs of revision A1 pass on it, mutants 28 of 30 and 18 of 20, and the side-by-side check
with A1's RTL passes 12 seeds of 5 million cycles.

The flow keeps A0's floorplan, outline, pins and scripts, with the implementation's own hooks for the
frozen outline, the scan stitch and the tree. The tree builder was given ``sg13g2_buf_4`` alone, with no
dummy loads. The tree then reached 3.01 ns at slow on placement estimates, against 2.60 ns on A0, and 356
delay stages lifted the early leaves; hold repair stopped on an SRAM input whose only loads were held
delay cells::

    cts_repair: latest clk sink at 3.011 ns, 356 delay stages lift the leaves to 2.561 ns
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_lane\[2\].u_core.u_accum_q.wr_data\[0\]/Q'.

A ``buf_4`` tree over the whole channel is too slow: the levels above the leaves span up to 1,300 um.

Attempt 1b: buf_4 leaves, buf_8 above (run lp-cts-2)
----------------------------------------------------

With ``-sink_clustering_buffer sg13g2_buf_4`` and ``buf_8`` left above the leaves, the tree stage
passed: latest ``clk`` sink at 2.640 ns on placement estimates (A0 2.597), 97 delay stages (A0 126),
setup +0.147 ns at slow and hold +0.031 ns at fast after repair. The mean arrival on placement estimates
is 2.106 ns for ``clk`` and 2.125 ns for ``axi_aclk``, against 2.071 and 2.080 ns on A0's tree stage.

.. list-table:: Estimates at the tree stage, mW
   :header-rows: 1

   * - Group
     - A1 whole
     - 1b whole
     - A1 dwell
     - 1b dwell
   * - Clock network
     - 12.8
     - 9.7
     - 15.0
     - 11.9
   * - Sequential
     - 18.2
     - 16.3
     - 22.0
     - 19.9
   * - Combinational
     - 12.8
     - 12.7
     - 15.5
     - 15.3
   * - SRAM macros
     - 10.0
     - 10.0
     - 36.2
     - 36.2
   * - **Total**
     - **53.8**
     - **48.6**
     - **88.6**
     - **83.3**

The whole run falls by 5.2 mW (9.7%) and the dwell window by 5.3 mW (6.0%). By cell kind in the window,
the clock buffers fall from 14.3 to 11.1 mW and the flip-flops from 21.7 to 19.6 mW. Of the remaining
11.1 mW of clock buffers, 7.7 mW are ``buf_8`` (1,070 of them) in the trees below the clock gates: the
tree builder takes ``-sink_clustering_buffer`` only below the taps, and keeps ``buf_8`` in the small trees
that each gate copy drives.

Global routing of this database stopped in the released antenna hook, with the error that the four-lane
derivative met there (``EST-0104`` after ``repair_antennas``), and before it in the flow's own repair on a
delay cell that synthesis mapped into the logic of this netlist and that the floorplan had held with the
SRAM wrappers' delay cells (``RSZ-3006``). The derivative's antenna hook ``4l/flow/antennas.tcl``, which fits this block unchanged, and the
implementation's own ``lp/flow/route_layers.tcl`` (the logic's delay cell freed) answer both.

A repair of ``repair_timing -recover_power 100 -setup_margin 0.15`` on this database was also judged: it
resized cells for 1,825 um2 (0.1% of the area), took setup from +0.147 to +0.074 ns and left the estimate
at 48.6 mW, so it was left out (ranked cause 3 has almost nothing to give here).

Attempt 2: buf_4 in the trees below the clock gates (run lp-cts-3)
------------------------------------------------------------------

``lp/flow/cts_repair.tcl`` downsizes each ``buf_8`` that the tree builder put below a clock gate to
``buf_4`` before the released repair runs, and puts back every one whose output slew at slow would pass
0.15 ns. The trees below the taps keep their sizes.

It downsized 866 buffers and put none back. The tree stage passed with the latest ``clk`` sink at 2.691 ns
on placement estimates and 111 delay stages, setup +0.166 ns at slow and hold +0.030 ns at fast. The mean
arrival on placement estimates rose to 2.146 ns for ``clk`` and 2.170 ns for ``axi_aclk``, 0.075 and
0.090 ns after A0's tree stage, close to the 0.10 ns that the chip allows (LP-ARRIVAL).

.. list-table:: Estimates at the tree stage, mW
   :header-rows: 1

   * - Group
     - A1 whole
     - 2 whole
     - A1 dwell
     - 2 dwell
   * - Clock network
     - 12.8
     - 8.7
     - 15.0
     - 10.1
   * - Sequential
     - 18.2
     - 16.3
     - 22.0
     - 19.9
   * - Combinational
     - 12.8
     - 12.7
     - 15.5
     - 15.3
   * - SRAM macros
     - 10.0
     - 10.0
     - 36.2
     - 36.2
   * - **Total**
     - **53.8**
     - **47.7**
     - **88.6**
     - **81.5**

The whole run falls by 6.1 mW (11.3%), and by the estimate's 0.3 mW offset sign-off would read about
47.4 mW against the goal of 48.0 mW. The dwell window falls by 7.1 mW (8.0%), about 1.8 mW short of the
10% cut. With the fixed hooks, global routing of this database passed the antenna stage
(``antennas: round 1, 5 nets over 8 loads``) and balanced the clock to a skew of 0.414 ns at slow on
global routes, setup +0.022 ns at slow and hold +0.030 ns at fast::

    clock_balance: after 43 delay stages, clk sinks at slow from 1.833 to 2.247 ns, skew 0.414 ns
    clock_balance: slow setup WNS 0.022 ns, hold WNS 0.126 ns
    clock_balance: fast setup WNS 2.586 ns, hold WNS 0.030 ns

The stage ended with no overflow (18.3% of the routing resources used) and no net over 8 loads after
the second antenna round. Not yet run: detailed routing, the ECO, the views and sign-off of this database.

Attempt 3: the drain's inputs and the tap trees' early buffers (runs lp-exp-1, lp-exp-2, lp-3)
-------------------------------------------------------------------------------------------

Two experiments on attempt 2's placed database took the tap trees' ``buf_8`` to ``buf_4`` where every
sink below the buffer ends a margin before the latest ``clk`` sink, before the released lift runs. The
lift then needs fewer delay stages, since the slower buffers give the early sinks part of the delay it
would add.

.. list-table:: Tap-tree downsizing at the tree stage
   :header-rows: 1

   * - Run
     - Margin
     - Buffers downsized
     - Lift stages
     - Mean ``clk`` arrival (placement estimate)
     - Whole run (mW)
     - Dwell window (mW)
   * - lp-cts-3 (attempt 2)
     - none
     - 0
     - 111
     - 2.146 ns
     - 47.7
     - 81.5
   * - lp-exp-1
     - 0.30 ns
     - 158
     - 32
     - 2.244 ns
     - 46.6
     - 80.4
   * - lp-exp-2
     - 0.45 ns
     - 46
     - 78
     - 2.147 ns
     - 47.3
     - 81.1

A margin of 0.30 ns saves 1.1 mW in the window but moves the mean arrival 0.10 ns later, which would take
the implementation outside the 0.10 ns that the chip allows (LP-ARRIVAL: attempt 2 already sits 0.075 ns
after A0 on these estimates). A margin of 0.45 ns, the window that the lift leaves open, leaves the mean
where it was and saves 0.4 mW. Attempt 3 takes 0.45 ns.

Attempt 3 also changes the RTL for ranked cause 5: the drain's data word passes the lanes' read registers
only while a drain read is valid (``lp/rtl.patch``, ``btf_drain.sv``). Those registers change on every
dwell beat, and in A1 the three skid entries' inputs (576 flip-flops) and the output multiplexer switch
with them, although only a valid read's word is ever stored or sent (``out_data`` loads zero without a
valid source). The twelve bench runs and six seeds of the side-by-side check pass on it. Its saving is
judged at the tree stage of run ``lp-3``, built from synthesis in ``build/lp3``.

In run ``lp-3`` the tree stage downsized 893 buffers below the clock gates and 80 tap-tree buffers (2 put
back for slew), the latest ``clk`` sink moved from 2.628 to 2.678 ns, 54 delay stages lifted the early
leaves, and repair ended at setup +0.149 ns (slow) and hold +0.031 ns (fast). The mean arrival on placement
estimates is 2.151 ns for ``clk`` and 2.109 ns for ``axi_aclk`` (A0: 2.071 and 2.080 ns).

.. list-table:: Estimates at the tree stage, mW
   :header-rows: 1

   * - Group
     - A1 whole
     - 3 whole
     - A1 dwell
     - 3 dwell
   * - Clock network
     - 12.8
     - 8.5
     - 15.0
     - 9.9
   * - Sequential
     - 18.2
     - 16.0
     - 22.0
     - 19.4
   * - Combinational
     - 12.8
     - 12.6
     - 15.5
     - 15.1
   * - SRAM macros
     - 10.0
     - 10.0
     - 36.2
     - 36.2
   * - **Total**
     - **53.8**
     - **47.2**
     - **88.6**
     - **80.6**

By cell kind in the window, the drain's gating took the flip-flops from 19.6 to 19.1 mW (the skid
entries' inputs) and the logic from 12.6 to 12.4 mW against attempt 2, and the tap trees took the clock
buffers from 9.7 to 9.3 mW. The whole run falls by 6.6 mW (12.3%) and the window by 8.0 mW (9.0%), so by
the estimate's offset the window would read about 80.3 mW at sign-off, about 0.9 mW over the 79.4 mW
allowed. Attempt 3 is the one that is routed and signed off.

Attempt 3 at sign-off (run lp-3)
--------------------------------

Attempt 3 was routed, taken through the ECO and signed off (``runs/signoff-lp.rst``). Sign-off's power
check on its final database, A1's beside it (runs ``release-1.3`` and ``a1-dwell``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - A1 whole
     - ``btf-lp`` whole
     - A1 dwell
     - ``btf-lp`` dwell
   * - Clock network
     - 12.84
     - 8.49
     - 15.02
     - 9.82
   * - Sequential
     - 18.16
     - 15.96
     - 21.90
     - 19.35
   * - Combinational
     - 12.52
     - 12.41
     - 15.15
     - 14.85
   * - SRAM macros (``macro_power_mw``)
     - 10.04
     - 10.04
     - 36.20
     - 36.19
   * - Internal
     - 38.94
     - 33.51
     - 70.87
     - 64.39
   * - Switching
     - 14.60
     - 13.37
     - 17.38
     - 15.82
   * - **Total** (``power_mw``)
     - **53.55**
     - **46.89**
     - **88.26**
     - **80.22**

The whole run falls by 6.66 mW (12.4%) and meets its goal of 48.0 mW (``goals`` passed). The dwell
window falls by 8.05 mW (9.1%), 0.78 mW short of the 10% cut, so that goal is missed after three
attempts and stands in ``signoff/pending``. The estimate at the tree stage read both figures 0.3 to
0.4 mW high, as it did for A1.

What is left for the dwell window
---------------------------------

The window needs 0.78 mW more. The causes that remain, from the tables of ``runs/power-a1.rst`` and the
estimates of the attempts:

- the trees below the taps, whose ``buf_8`` above the late sinks are kept: a margin of 0.30 ns instead of
  0.45 ns (run ``lp-exp-1``) saves about 0.7 mW more but moves the ``clk`` mean 0.10 ns later, and the
  implementation's ``clk`` already sits 0.082 ns after A1's at slow (LP-ARRIVAL);
- the 856 hold delay cells on the SRAMs' inputs (0.53 mW in the window), part of whose hold can come
  from an earlier SRAM clock within the skew limit;
- the clock gate copies, 150 against A1's 129, since the new gates of the sequencer and the bus interface
  were cloned by the released hook into up to nine copies each.

- about 400 flip-flops that still take every edge while they hold (1.8 mW in the window), spread over
  small registers, the spare flip-flops (which stay on the clock for metal fixes) and the bus
  interface's status stages (which have no reset and are not gated).

None of these reaches 0.78 mW alone without giving up arrival margin, so the implementation stands at
attempt 3.

Release 1.5: the kept sums behind their own gates (run lp-6)
-------------------------------------------------------------

The mended accumulator of release 1.5 shifts its two older sums on every write, 82 more flops an
accumulator that take every dwell beat, and ``btf-lp``'s first layout of the mend (run
``signoff-1.5``) missed both goals: 48.71 mW over the whole run and 84.87 mW in the window. A write
can meet one of the two older sums only in a turn of 1 to 3 beats, and then only for slots 0 to 2,
since the slot counts up from 0 at each marker and the mode changes only at a marker. The
implementation's RTL patch therefore keeps those two sums for slots 0 to 2 only, each behind a clock
gate of its own, with a flag shifted on every write that says whether the entry holds such a slot
(design review, row R15-PWR). A dwell beat now clocks 3 more flops an accumulator in place of 82.
The side-by-side check of A1's and the implementation's RTL, whose stimulus now runs one dwell
period in three on turns of 1 to 4 beats, passes 6 of 6 seeds, and a copy that keeps slots 0 and 1
only fails it.

The layout was made again from synthesis in ``build/lp6`` and signed off (run ``lp-6``):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Whole run, signoff-1.5
     - Whole run, lp-6
     - Dwell window, signoff-1.5
     - Dwell window, lp-6
   * - Clock network
     - 8.95
     - 8.83
     - 10.79
     - 10.11
   * - Sequential
     - 17.45
     - 16.16
     - 22.84
     - 19.95
   * - Combinational
     - 12.27
     - 12.17
     - 15.04
     - 14.85
   * - SRAM macros
     - 10.04
     - 10.04
     - 36.19
     - 36.19
   * - Total
     - **48.71**
     - **47.20**
     - **84.87**
     - **81.10**

Both goals are met: 47.20 mW against 48.0 mW over the whole run, and 81.10 mW in the window, 12.4%
below A1's 92.55 mW where 10% is asked:

.. code-block:: text

   power_window: revision A1: 92.554 mW, SRAM macros 36.195 mW, over 7400 ns
   power_window: this part:   81.104 mW, SRAM macros 36.194 mW
   power_window: -12.4% against A1, within the 83.299 mW allowed (10% below A1)
   power_window: PASS

The ``clk`` mean arrival stays 0.134 ns after A1's at slow (LP-ARRIVAL, pending). The trees below the
clock gates are ``buf_4``, and the clock balance lifts 1,466 early sinks to 0.38 ns below the latest
one. On this database, with the ECO's extraction, ``buf_8`` at the 250 buffers that the gates drive
would move the mean 0.019 ns earlier, and taking out every lift stage 0.042 ns, so neither closes
the window alone, and both would give back part of the saving.
