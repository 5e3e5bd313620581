Release 1.5.1: release 1.5's layouts made again (layout-1.5.1, signoff-1.5.1)
=============================================================================

Release 1.5 left three items open: the cores frozen at RTL freeze were filled past the starting
utilization at floorplan (55.26% in A0 and A1, 55.41% in the derivative), ``btf-lp`` caught 25 of
30 sampled mutants where 85% is locked, and ``btf-lp``'s ``clk`` mean arrival at slow lay 0.134 ns
after A1's. Release 1.5.1 changes no RTL. It adds a bench case, shares the flow's tie cells, and
lays every part out again: A0 from its floorplan, A1 by its metal-only map and route on A0's new
database, the derivative and ``btf-lp`` from their floorplans.

Run ``layout-1.5.1`` is the work tree from commit 7aab011 on, at the thread counts that ``make
signoff`` now pins (A0 6, the derivative 5, ``btf-lp`` 4). Run ``signoff-1.5.1`` is ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 673d37f with an empty ``HOME``.

Mutants of btf-lp
-----------------

Run ``lp-6`` left the written-sum clock gate's ``scan_en`` inverted at its test enable among the
survivors, with an argument that no port could show it. The argument held only for beats back to
back. With the mutant the gate opens in every cycle, so in an idle cycle the entry takes the write
that stands on port B instead of keeping the write before it. A slot that comes back 3 cycles
later, whose SRAM read was dropped as a clash, then finds no match and adds to a stale word. The
``malformed`` run gained dwell in 12 turns of 2 beats over 3 lines, 3 over 4 and 2 over 4, with the
beats after the marker placed at random (commit 7aab011, vectors from ``make cases``). On a copy
of ``btf-lp``'s RTL with that mutant:

.. code-block:: text

   btf_tb: MISMATCH at line 15954 (138735.984 ns): packet 7 beat 2 expected 0000000000000000ffe46b27fff682fdfff7253cfff7d4a9003fb8660045e110 got 0000000000000000fff6978800187878fffa3f18fffe5fae00327d4d002d1426
   bench: 1 failed

The same copy passes the run without the new turns, and the RTL of A0 and of ``btf-lp`` passes the
new run. Sign-off's mutant check of ``btf-lp`` (``make -f lp/lp.mk lp-signoff-function``):

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 127 s
           fail pending/all: nothing fails under the pending row btf-lp:mutants:all: remove the row

so the draw catches 26 of 30, and the row left ``signoff/pending``. The other survivor of ``lp-6``
that is new in ``btf-lp``, ``older_data`` without reset, changes no output: the entry's flag and
slot reset to "slot 0 kept", the first write after a reset finds slot 0 on port B first, and that
write shifts the reset ``written_data`` into the entry before any add can read it.

Ties and the utilization
------------------------

Of revision A0's 2,852 tie cells at floorplan, 1,242 tied the reset pins of registers without a
reset and 1,536 tied SRAM test and mask pins, one cell of 7.26 um2 for each pin. ``flow/ties.tcl``,
the floorplan's last step, lets a register's bits and neighbouring SRAM pins of one value share a
cell, at most 8 loads and 30 um across:

.. code-block:: text

   ties: 2852 tie cells, 74 kept as they are, 2778 loads in 86 groups now on 439 shared cells, 2339 removed, 513 left   (A0)
   ties: 3673 tie cells, 18 kept as they are, 3655 loads in 110 groups now on 577 shared cells, 3078 removed, 595 left  (btf-4l)
   check_floorplan: ok   utilization at floorplan 0.5467, target 0.54 +- 0.01   (A0, and A1 on A0's floorplan)
   check_floorplan: ok   utilization at floorplan 0.5482, target 0.54 +- 0.01   (btf-4l)
   check_floorplan: ok   utilization at floorplan 0.5424, target 0.54 +- 0.01   (btf-lp)

The ports' 74 ties keep a cell each, beside their pins. ``floorplan-utilization`` left
``signoff/pending``.

Flow stops on the new placement
-------------------------------

A0's global route stopped in the antenna hook, where the derivative's had in release 1.3:

.. code-block:: text

   antennas: round 1, 3 nets over 8 loads
   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The released hook now splits on placement parasitics, as the derivative's does. A0's ECO then
stopped in round 2, where ``repair_design`` would buffer a read enable whose other load is a held
delay cell:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lane\[2\].u_core.u_sram_i.u_delay_rd_en/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_lane\[2\].u_core.sram_rd_en_i
   Error: eco.tcl, 319 RSZ-3006

A0's ECO now starts, as ``btf-lp``'s did, from a copy of the routed database whose SRAM wrapper
delay cells are free (``flow/eco_source.py``, ``eco_source: 624 delay cells of the SRAM wrappers
freed for repair``). After it: slow setup WNS +0.278 ns, hold +0.183 ns; fast hold +0.052 ns on
the flow's extraction.

A1's map on the new A0
----------------------

A0's new routing leaves 22 spare pins without a free Metal2 track (16 in release 1.5), and the map
passes over each of them. Four gates then had no free spare of their kind in their cluster, one
after another:

.. code-block:: text

   a1 map: no spare seq and2 left for seq_abort_marker (spare_seq_and2_6 is missing)
   a1 map: no spare bus buf left for bus_index_2 (spare_bus_buf_5 is missing)
   a1 map: no spare bus nand2 left for bus_index_4_high_or_0_low (spare_bus_nand2_5 is missing)
   a1 map: no inverted copy of u_sync_core_reset.level_out's Q

The last is a net that moved to Metal5: ``core_in_reset``, the inverter's output, now runs on
Metal5 and ``core_out_of_reset`` does not, the other way round from release 1.5. The logic table
now takes a nand2 and an inverter for the marker term, feeds ``read_index[2]`` to its two gates
directly, takes an a21oi with B1 on tie-low (a nand2) for the 0x0D index term, and selects the
running term on the true reset level (commit b752267).

The first route of that map changed Metal5 and Via4 (``make check-masks``: Metal5 9.6 um2, Via4
0.07 um2). The bus cluster's spare tie net ``spare_bus_tie_6_lo`` runs on Metal5 in the new A0, the
map took ``spare_bus_or2_1`` whose inputs sat on it, and the tie net, which lost two loads, was
routed again below Metal5. The map now passes over a spare whose pin in use sits on a net with
wires on Metal5 (commit 2371fed), and gave:

.. code-block:: text

   a1 map: spare_bus_or2_1 passed over for bus_index_5_or_1, A on spare_bus_tie_6_lo, B on spare_bus_tie_6_lo runs on Metal5
   a1 map: 38 spares used, 106 spare pins and 3 join pins rewired, 82 nets touched
   a1 route: 22 spare pins without a free Metal2 track (5 s)
   a1 route: attempt 1: 0 violations left by the router (73 s)
   a1 route: check_antennas: 0 nets over the ratio (91 s)

Sign-off's equivalence and frozen checks of ``btf-a1`` passed on the first route of the new logic
table. A1's views were once committed from A0's database by mistake (``views-commit`` without the
A1 folder rebuilt ``build/views_a1`` from A0's default folder); the committed ones are built from
A1's final database. The LEF equals A0's, and the Liberty models differ from A0's in eight arcs by
more than 17 ps. ``make check-masks`` on the final layouts finds Metal1 0.15, Via1 2.80, Metal2
389.8, Via2 17.4, Metal3 568.1, Via3 4.5 and Metal4 591.4 um2 changed, and no base layer, Via4,
Metal5, TopVia1 or TopMetal1.

A1's power over the workload's dwell window (``signoff/btf_a1_dwell.toml``, run ``a1-dwell-1.5.1``)
is 92.464 mW, so ``btf-lp`` is held to 83.218 mW there (``lp/power_window_a1.txt``). A1's mean
clock arrivals on sign-off's parasitics, which ``btf-lp`` is held to: ``clk`` 1.9332 and
``axi_aclk`` 2.0393 ns at slow, 0.8401 and 0.8297 ns at fast (``lp/clock_arrival_a1.tsv``).

The clock arrival of btf-lp
---------------------------

At the tree stage on ``lp-6``'s placement, with placement parasitics, each change to the tree was
measured against A0's tree (mean 2.2992 ns, latest 2.5784 ns at slow) and against sign-off's
per-instance power of ``lp-6`` (typical corner, the workload's activity):

.. list-table::
   :header-rows: 1

   * - Tree of ``btf-lp``
     - Mean, latest ``clk`` (ns)
     - Against A0's mean
     - Power it costs
   * - as in ``lp-6``
     - 2.4180, 2.7385
     - +0.119
     -
   * - buf_8 given back where the downsized buffers set the latest sink (80 buffers)
     - 2.3939, 2.6877
     - +0.095
     - about 0.07 mW (80 gated buffers at 0.84 uW each)
   * - as above, for sinks within 0.20 ns of the latest
     - 2.3852, 2.6877
     - +0.086
     -
   * - as above, and the tree stage's lift window 0.55 ns
     - 2.3887, 2.6877
     - +0.090
     -
   * - no buffer below the clock gates downsized (1,006 stay buf_8)
     - 2.3715, 2.6902
     - +0.072
     - about 1.0 mW (the 1,006 buffers take 0.85 mW inside at buf_4)
   * - buf_8 leaves below the taps
     - 2.3562, 2.6446
     - +0.057
     - about 1.8 mW (the 358 leaves take 1.52 mW inside at buf_4)
   * - both, as A1
     - 2.3165, 2.5951
     - +0.017
     - about 2.8 mW
   * - each lane tap split in two halves
     - 2.79 latest
     - later
     - (stopped on RSZ-3009)

The whole-run power goal leaves 0.8 mW (47.20 of 48.0 mW in ``lp-6``). The layout of
``layout-1.5.1`` took the cheap change (buf_8 at the latest gated sinks) and a balance window of
0.48 ns after global routing and in the ECO, in place of 0.38 and 0.40 ns. Its own clock tree check
on sign-off's parasitics, against A1's new means (``lp/clock_arrival_a1.tsv``):

.. code-block:: text

   clock_tree: slow: clk      mean arrival 2.045 ns, reference 1.933 ns, difference +0.112 ns (window 0.10), OUTSIDE THE WINDOW
   clock_tree: slow: axi_aclk mean arrival 2.091 ns, reference 2.038 ns, difference +0.053 ns (window 0.10), ok
   clock_tree: fast: clk      mean arrival 0.878 ns, reference 0.840 ns, difference +0.038 ns (window 0.10), ok
   clock_tree: fast: axi_aclk mean arrival 0.851 ns, reference 0.829 ns, difference +0.021 ns (window 0.10), ok

``btf-lp``'s own mean is the same as in ``lp-6`` (2.0454 and 2.0453 ns). The ECO chose the
``axi_aclk`` root stage again against A1's final means (+0.051 ns at slow) and gave the same
database and views. The shared ties moved the
placement, and the latest sinks came 0.11 ns later after global routing than in ``lp-6`` (2.419 and
2.305 ns), which took back what the two changes gave. A1's mean moved 0.022 ns later, so the
difference fell from +0.134 to +0.112 ns. The item stays in ``signoff/pending``. Not tried: wider
wires on the clock trunk, which every sink shares, since the tree stage's estimate does not read
them and only a routed and extracted layout would show what they give.

Sign-off
--------

Run ``signoff-1.5.1``: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 673d37f
with an empty ``HOME``, from 03:44 to 06:23 UTC. It built every part from its RTL to its views
side by side (A0 6, the derivative 5, ``btf-lp`` 4 threads), then ran each sign-off run, the power
in the dwell window and the own checks. Every database it built equals the work tree's byte for
byte (A0's, A1's, the derivative's and ``btf-lp``'s ECO or final databases), and every rebuilt view
equals the committed one.

.. code-block:: text

   SIGNOFF PASS btf: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btf-a1: 32 passed; not applicable: levels, record
   SIGNOFF PASS btf-4l: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS btf-lp: 32 passed; not applicable: levels, record
   power_window: -11.8% against A1, within the 83.218 mW allowed (10% below A1)
   clock_tree: slow: clk      mean arrival 2.045 ns, reference 1.933 ns, difference +0.112 ns (window 0.10), OUTSIDE THE WINDOW
   antenna_strict: 10 items (a gate shape at a layer each) break the antenna rules with no credit for distant drivers
   lp-own-checks: FAILED: clock-tree antenna
   signoff: FAILED: btf-lp

The own checks of A0, A1 and the derivative passed, with the layer XOR of A0 and A1, the route
stage's fanout guard and the A1 map's bad inputs. Of ``btf-lp``'s own checks two failed: the clock tree check on ``clk``'s mean
arrival (pending since release 1.5) and the strict antenna check, which this release's work tree had
not run on ``btf-lp``: the hold delay cell ``hold13769`` on port ``s_axi_awaddr[3]`` is at ratio
201.3 against 200 on two gate shapes. The ECO puts diodes at the gates that the strict check lists
on the routed layout before it, and its last round routed that port's wire again, so no diode was
put there. The item stands in ``signoff/pending`` (``lp-antenna-strict``); a diode by a further ECO
round is not made yet. ``signoff run ... --release`` was
not run for release 1.5.1.
