Gislaved-BTF revision A1
========================

Revision A1 is release 1.2 of Gislaved-BTF. It is made from the routed block of release 1.1
(revision A0, commit 9c5e3e4) with the spare cells that release 1.1 placed and with metal alone.
No cell is added, removed, moved or resized, and the base layers, pins, outline and top metal stay
those of A0. ``rtl/`` remains A0's RTL, and A1's RTL is a patch on it.

Change request
--------------

Revision A1 adds the sticky flag ``aborted`` as bit 3 of ``ERRORS`` and a read-only ``REVISION``
register at offset 0x40 that reads 1. The flag is set when an abort takes effect and cleared at an
accepted start. It is read through the same view and with the same lag of two bus cycles as bits
2:0, and it reads 0 while the core is in reset. A write to ``REVISION`` answers SLVERR, and the
unmapped offsets now start at 0x44. On A0 a read at 0x40 answers SLVERR, which software takes as
revision 0. The rules are given in Gislaved-BTF specification, sections Error flags and Revisions,
and the register in Gislaved-BTF interface, section Register map.

Source and synthesis
--------------------

``eco/a1/rtl.patch`` holds the change in RTL. It adds the flag register to ``btf_seq``, two view
stages without reset to ``btf_axi`` (clocked by ``axi_aclk``, like the view of bits 2:0), the
bit 3 read of ``ERRORS`` and the ``REVISION`` decode. ``make a1-rtl`` applies it to a copy of
``rtl/`` in ``build/a1/rtl`` and replaces a file there only when its content changes.
``make a1-synth`` synthesizes that copy with A0's synthesis script and constraints into the ``a1``
flow variant. Sign-off reads that netlist as A1's synthesized netlist, but A1's layout is not made
from it. The layout comes from the spare cells below.

The testbench and the model take the revision as a parameter. ``make bench-a1`` runs the twelve
A1 runs on the patched copy (Gislaved-BTF verification, section Revision A1).

New logic
---------

``eco/a1/logic.tsv`` gives the new logic as gates on spare cells, one line a gate, with the
cluster, the spare kind, the gate's name and its input pins. The tables below follow that file.
Each input names its source as follows, and an input that is not listed stays on its tie-low net.

.. list-table::
   :header-rows: 1

   * - Source
     - Net
   * - ``g:GATE``
     - the output of a new gate (for a flop, its Q net)
   * - ``q:REGISTER``
     - the register's Q net, or a copy of it through buffers
   * - ``qn:REGISTER``
     - an inverted copy of the register's Q net
   * - ``d:REGISTER``
     - the D net of a join register as it was in A0
   * - ``tie1``
     - the net of the nearest tie-high cell

Registers are named as in the RTL (``u_seq.state[2]``), and the map script finds them in the
netlist by that name.

Sequencer cluster
~~~~~~~~~~~~~~~~~

The ``seq`` cluster computes the flag in the ``clk`` domain, with 16 gates and 1 flop. The flop is
a spare scan flop, so it keeps its clock, its reset from the core's synchronized reset (the flag
is 0 in core reset) and its place in its scan chain. The flag is set and cleared by the terms
below, and a start takes priority over an abort in the same cycle.

.. code-block:: text

   set       = ARMED & abort_hit | (SETTLE | DWELL) & beat_marker & abort_pending
   clear     = IDLE & start_level & ~start_level_q & ~bus_in_reset
   abort_hit = abort_level & ~abort_level_q | bus_in_reset

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Gate
     - Spare kind
     - Inputs
   * - ``seq_not_state2``
     - inv
     - ``A=q:u_seq.state[2]``
   * - ``seq_low_states``
     - and2
     - ``A=g:seq_not_state2``, ``B=qn:u_seq.state[1]``
   * - ``seq_settle_dwell``
     - and2
     - ``A=g:seq_not_state2``, ``B=q:u_seq.state[1]``
   * - ``seq_not_armed``
     - nand2
     - ``A=g:seq_low_states``, ``B=q:u_seq.state[0]``
   * - ``seq_not_idle``
     - nand2
     - ``A=g:seq_low_states``, ``B=qn:u_seq.state[0]``
   * - ``seq_no_abort_hit``
     - a21oi
     - ``A1=q:u_axi.abort_level``, ``A2=qn:u_seq.abort_level_q``,
       ``B1=qn:u_sync_bus_reset.level_out``
   * - ``seq_abort_armed``
     - nor2
     - ``A=g:seq_not_armed``, ``B=g:seq_no_abort_hit``
   * - ``seq_marker_pending``
     - and2
     - ``A=q:u_input.beat_marker``, ``B=q:u_seq.abort_pending``
   * - ``seq_abort_marker``
     - and2
     - ``A=g:seq_settle_dwell``, ``B=g:seq_marker_pending``
   * - ``seq_abort_or_flag``
     - or2
     - ``A=g:seq_abort_armed``, ``B=g:seq_aborted``
   * - ``seq_not_start_level_q``
     - inv
     - ``A=q:u_seq.start_level_q``
   * - ``seq_no_start_pulse``
     - nand2
     - ``A=q:u_axi.start_level``, ``B=g:seq_not_start_level_q``
   * - ``seq_not_idle_ready``
     - or2
     - ``A=g:seq_not_idle``, ``B=qn:u_sync_bus_reset.level_out``
   * - ``seq_no_start``
     - or2
     - ``A=g:seq_not_idle_ready``, ``B=g:seq_no_start_pulse``
   * - ``seq_aborted_next_n``
     - o21ai
     - ``A1=g:seq_abort_or_flag``, ``A2=g:seq_abort_marker``, ``B1=g:seq_no_start``
   * - ``seq_aborted_next``
     - inv
     - ``A=g:seq_aborted_next_n``
   * - ``seq_aborted``
     - dff
     - ``D=g:seq_aborted_next``

``bus_in_reset`` is taken from the inverted copy of ``u_sync_bus_reset.level_out`` alone, because
the true net runs on Metal5. Every net that gains or loses a load is routed again as a whole below
Metal5, so a source whose wire uses Metal5 must be read through a copy.

Bus cluster
~~~~~~~~~~~

The ``bus`` cluster, in the ``axi_aclk`` domain, holds the two view stages of the flag, the
decodes of ``REVISION`` (read index 0x10) and of ``ERRORS`` bit 3 (read index 0x0D), and the three
gates that drive the join pins, with 18 gates and 2 flops. The flag enters the domain through a
spare buffer, which gives the hold time that the fast corner needs (the first A1 layout missed it by
4 ps without it). The reset pins of the two view flops are
moved from the bus reset to a tie-high net, because the view stages have no reset in the RTL,
like those of bits 2:0. With the bus reset on them, a read after a bus reset alone would return
0 while the core holds the flag.

.. code-block:: text

   revision = arready & read_index == 0x10
   errors3  = arready & read_index == 0x0D & ~core_in_reset & aborted_seen

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Gate
     - Spare kind
     - Inputs
   * - ``bus_aborted_delay``
     - buf
     - ``A=g:seq_aborted``
   * - ``bus_aborted_first``
     - dff
     - ``D=g:bus_aborted_delay``, ``RESET_B=tie1``
   * - ``bus_aborted_seen``
     - dff
     - ``D=g:bus_aborted_first``, ``RESET_B=tie1``
   * - ``bus_index_5_or_1``
     - or2
     - ``A=q:u_axi.read_index[5]``, ``B=q:u_axi.read_index[1]``
   * - ``bus_read_5_1_low``
     - nor2
     - ``A=g:bus_index_5_or_1``, ``B=qn:u_axi.s_axi_arready``
   * - ``bus_index_2``
     - buf
     - ``A=q:u_axi.read_index[2]``
   * - ``bus_index_3_2_low``
     - nor2
     - ``A=q:u_axi.read_index[3]``, ``B=g:bus_index_2``
   * - ``bus_not_index_4``
     - inv
     - ``A=q:u_axi.read_index[4]``
   * - ``bus_index_4_high_0_low``
     - nor2
     - ``A=q:u_axi.read_index[0]``, ``B=g:bus_not_index_4``
   * - ``bus_index_10_low``
     - and2
     - ``A=g:bus_index_3_2_low``, ``B=g:bus_index_4_high_0_low``
   * - ``bus_read_revision``
     - and2
     - ``A=g:bus_index_10_low``, ``B=g:bus_read_5_1_low``
   * - ``bus_index_3_2_not_high``
     - nand2
     - ``A=q:u_axi.read_index[3]``, ``B=g:bus_index_2``
   * - ``bus_index_4_high_or_0_low``
     - nand2
     - ``A=q:u_axi.read_index[0]``, ``B=g:bus_not_index_4``
   * - ``bus_index_0d_low``
     - nor2
     - ``A=g:bus_index_3_2_not_high``, ``B=g:bus_index_4_high_or_0_low``
   * - ``bus_read_running``
     - mux2
     - ``S=q:u_sync_core_reset.level_out``, ``A1=g:bus_read_5_1_low``
   * - ``bus_read_errors``
     - mux2
     - ``S=g:bus_index_0d_low``, ``A1=g:bus_read_running``
   * - ``bus_errors3``
     - mux2
     - ``S=g:bus_read_errors``, ``A1=g:bus_aborted_seen``
   * - ``bus_rdata0_next``
     - or2
     - ``A=d:u_axi.s_axi_rdata[0]``, ``B=g:bus_read_revision``
   * - ``bus_rdata3_next``
     - or2
     - ``A=d:u_axi.s_axi_rdata[3]``, ``B=g:bus_errors3``
   * - ``bus_rresp1_next``
     - mux2
     - ``A0=d:u_axi.s_axi_rresp[1]``, ``S=g:bus_read_revision``

A write at 0x40 needs no new logic, because A0 already answers SLVERR to a write of an unmapped
offset.

Joins
~~~~~

Read data reaches the bus only through the registers of the read channel, so the new logic is
joined to A0's at three D pins. Each join register keeps its old D net on a spare input, so that
every other read returns what it did on A0.

.. list-table::
   :header-rows: 1

   * - Register
     - Pin
     - New driver
     - Function
   * - ``u_axi.s_axi_rdata[0]``
     - D
     - ``bus_rdata0_next``
     - old D or the ``REVISION`` read, so ``REVISION`` reads 1
   * - ``u_axi.s_axi_rdata[3]``
     - D
     - ``bus_rdata3_next``
     - old D or ``ERRORS`` bit 3
   * - ``u_axi.s_axi_rresp[1]``
     - D
     - ``bus_rresp1_next``
     - old D, forced low (OKAY) at a ``REVISION`` read

Mapping onto spares
-------------------

``eco/a1/map.tcl`` maps the logic table onto A0's database by query and names no cell or net of
the flow. It works by these rules:

- Each gate takes the lowest-numbered spare ``spare_<cluster>_<kind>_<n>`` that the run has not
  yet taken and whose pins in use (the listed inputs and the output) each keep a free Metal2
  track. A pin has none when, on every Metal2 track over its Metal1 shape, another net's Metal2
  wire or via lies within 0.335 um of the track. The held wires of the route below never move, so
  the router could reach such a pin only through a short. ``eco/a1/route.py`` finds these pins
  before the map, and the map prints each spare that it passes over.
- A spare must be free. A gate is used when an input is on any net other than a ``sg13g2_tielo``
  output or when its output has a load, and a flop when its D pin is off its tie-low net. The map
  stops on a used spare and on a missing one, and it never takes the next spare instead.
- ``q:`` and ``qn:`` take, among the register's Q net and its copies through up to three buffers
  or inverters of the right polarity, the copy with the fewest loads, and clock nets are left
  out. ``tie1`` takes the nearest tie-high cell. The map stops if the chosen net already has 8
  loads or more, the block's fanout limit.
- The map rewires spare pins, tie connections and the three join pins alone. It compares every
  pin's net before and after, and it stops if any other pin changed, if a touched net has more
  than 8 loads, or if a join pin is not there.
- Each new gate's output gets a net of its own, ``a1_<gate>``. A flop keeps its Q net, which also
  feeds the next flop of its scan chain.

The map prints each spare that it uses, each input with its net, each join, and a summary. In run
``release-1.2`` it passed over ``spare_bus_dff_2``, ``spare_bus_or2_1``, ``spare_bus_mux2_4`` and
``spare_bus_mux2_5`` for want of a Metal2 track, and it ended with this line::

   a1 map: 37 spares used, 103 spare pins and 3 join pins rewired, 83 nets touched

Gislaved-BTF floorplan, section Spare cells, lists the spares that A1 uses. Note that the map
stops at a used spare, so a later change made on A1's database needs a rule for choosing among the
remaining spares.

Metal-only route
----------------

``make a1`` runs ``eco/a1/route.py`` on A0's final database in the ``a1`` flow variant. The script
maps the logic, routes the 83 touched nets on Metal2 to Metal4 and writes the database, and the
target then runs ORFS's final report and GDS stages on it.

Held nets
~~~~~~~~~

The detailed router tears up and reroutes the neighbours of a changed net, whatever their wire
type, and the clock trunks are among them near the ``seq`` and ``bus`` clusters. Special wiring
is only an obstacle to the router. Every untouched net is therefore copied into fixed special
wiring, with its segments and vias, and its own wire is detached. After routing, the special
copies are removed and each held net gets its own wire back unchanged.

Two details of the copy matter:

- The router extends a special box of shape type NONE by half its width at both ends, which made
  spacing violations against held wires that were not there. The wire boxes are therefore typed
  COREWIRE, which the router takes as drawn.
- The path iterator of a wire gives its segments and vias but not the RECT patches that the router
  adds for minimum area. Without them new wires could run into those patches. The script writes a
  DEF of the block, reads every net's RECT patches from it and adds them to the held copy, typed
  COREWIRE as well.

Routing
~~~~~~~

The stored route guides of A0 are dropped first, because the router reads the guides of every net
and stops at a guide above its top layer (DRT-0155). The touched nets are routed on Metal2 to
Metal4, for signals and clocks alike, so that Via4, Metal5 and the layers above keep A0's masks.
The global router uses the layer adjustments Metal2 0.65, Metal3 0.5 and Metal4 0.15, and the
detailed router uses the pin access points stored in A0's database (``-no_pin_access``) with at
most 10 iterations.

The router can't move a held wire, and it can settle on a via that is legal only beside a wire it
could move. For each violation that it leaves against a held wire, the script places a routing
obstruction over the violation's box, 0.02 um larger on each side, and routes the touched nets
again, at most four times. The obstructions are removed once the route is clean. A violation
between two touched nets stops the script, with the routes so far in ``a1_failed.odb``.

After the held wires are restored, the script checks that every touched net with a load has a
wire and runs ``check_antennas``. An antenna violation would have to be fixed by routing, since
a diode would add a cell.

Run ``release-1.2`` gave these lines::

   a1 route: 10 spare pins without a free Metal2 track (5 s)
   a1 route: 86220 patches on 34895 nets read (15 s)
   a1 route: 52352 nets held as 697497 special shapes, 83 nets to route (20 s)
   a1 route: attempt 1: 0 violations left by the router (113 s)
   a1 route: 83 nets routed in 1 attempts, 0 obstructions used and removed (113 s)
   a1 route: 52352 held nets restored (113 s)
   a1 route: check_antennas: 0 nets over the ratio (133 s)
   a1 route: 6_1_fill.odb written (133 s)

The router left no violation in its first attempt, so no obstruction was needed. A1's final
database has the same 167,525 instances as A0's, with the same masters, locations and
orientations.

Environment variables
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Variable
     - Effect
   * - ``A1_LOGIC``
     - logic table to map instead of ``eco/a1/logic.tsv``
   * - ``A1_MAP_ONLY=1``
     - write the mapped database without routing (``make a1-map-only``)
   * - ``A1_PIN_ACCESS=1``
     - compute the pin access points again instead of using the stored ones
   * - ``A1_DRT_ARGS``
     - detailed router options in place of ``-droute_end_iter 10``

Masks
-----

``scripts/checks/mask_xor.py`` compares the GDS of A0 and A1 flattened, layer by layer for every
layer and datatype that either holds, and writes a table of the masks that changed. Each layer is
named and classed from the kit's layer table. A change on a base layer, TopVia1, TopMetal1,
TopVia2 or TopMetal2 fails the check, and a change on Metal5 or Via4 is noted, because it needs a
new mask there as well. ``make check-masks`` in run ``release-1.2`` compared 34 layer and datatype
pairs and found 7 changed, all of them drawing layers.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - XOR area (um2)
     - XOR polygons
   * - Metal1
     - 8/0
     - 0.377
     - 27
   * - Via1
     - 19/0
     - 2.667
     - 79
   * - Metal2
     - 10/0
     - 437.588
     - 414
   * - Via2
     - 29/0
     - 17.256
     - 478
   * - Metal3
     - 30/0
     - 696.432
     - 252
   * - Via3
     - 49/0
     - 3.249
     - 90
   * - Metal4
     - 50/0
     - 416.388
     - 43

No base layer and no pin or text layer changed, and neither did Via4, Metal5, TopVia1 or
TopMetal1. Neither layout has shapes on TopVia2 or TopMetal2. A1 therefore needs new masks for
Metal1 to Metal4 and Via1 to Via3 only. ``make signoff`` writes the table to
``build/checks_a1/masks/masks_changed.rst``.

Views
-----

``make views-a1`` builds A1's hand-off views from the ``a1`` database into ``build/views_a1``, with
the same scripts and file names as A0's views. The abstract LEF and the six Liberty models are
committed in ``views/a1/``, with ``views/a1/btf.sha256`` for the views that are not committed.

The abstract LEF of A1 is byte for byte equal to A0's, because
no port net is touched and the pins, outline, obstructions and antenna data of the pins stay the
same. The GDS, both netlists and the parasitics differ, and the two SDC files are the same.

The Liberty models differ from A0's. ``s_axi_rready`` reaches the three join registers through
their old D logic, which now passes one of the new gates, so its setup constraint grows. The
committed models give these figures for it:

.. list-table::
   :header-rows: 1

   * - Model
     - Arc
     - A0 (ns)
     - A1 (ns)
   * - ``btf_slow.lib``
     - ``s_axi_rready`` setup, rise and fall
     - -0.29550, -0.15051
     - 0.40360, 0.50818
   * - ``btf_fast.lib``
     - ``s_axi_rready`` setup, rise and fall
     - -0.14732, -0.08754
     - 0.08956, 0.13656

In the six committed models every other value moved by at most 17 ps, through the new loads
and the new wires beside old ones.

``make views-commit-a1`` copies A1's views into ``views/a1/``. Note that the plain ``make
views-commit`` builds from ``VIEWS_RESULTS``, which defaults to A0's ECO database.

Sign-off
--------

A1 is signed off as ``btf-a1`` (``signoff/btf_a1.toml``), with ``eco/a1/design.json`` as its design
file. That file names the patched RTL in ``build/a1/rtl`` and the twelve A1 bench runs, so the
equivalence check compares A1's netlist with A1's RTL. The configuration adds the following to
A0's:

- A frozen section that starts from A0's final database and keeps its base layers, pins, pin
  order and outline, and the layers TopMetal1 and TopVia1.
- Goals of 0 for ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``.
- The fault ``a1_join_wrong_spare``, which hangs one join on the wrong spare and must fail
  equivalence. It is built with ``make a1-map-only``, which writes the mapped database without
  routing.
- A comparison of the views committed in ``views/a1/`` with those rebuilt in ``build/views_a1``.

``make signoff`` builds and signs off A0, then A1, and runs the project's own checks on both, A1's
into ``build/checks_a1``. A1 has no floorplan or placement of its own, so its floorplan check runs
on A0's databases. The functional checks of A1 are given in Gislaved-BTF verification, section
Revision A1, and the README gives the figures of A1's sign-off run.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make a1-rtl``
     - applies ``eco/a1/rtl.patch`` to a copy of ``rtl/`` in ``build/a1/rtl``
   * - ``make bench-a1``
     - runs ``a1-rtl``, builds the bench on the copy in ``build/tb_a1`` and runs the twelve A1 runs
       with ``+revision=1``
   * - ``make a1-synth``
     - runs ``a1-rtl`` and synthesizes the copy with A0's synthesis script
   * - ``make a1``
     - maps the logic onto the spares and routes the touched nets on A0's final database, then
       writes the final report and GDS of the ``a1`` variant
   * - ``make views-a1``
     - builds A1's views into ``build/views_a1``
   * - ``make check-masks``
     - compares A0's and A1's GDS layer by layer and writes the table of masks changed
   * - ``make check-masks-bad``
     - moves one standard cell of A0 by a site and expects the comparison to fail on base layers
   * - ``make check-a1-map-bad``
     - runs the map on A1's database, where every spare it wants is used, and on a logic table
       whose join pin is not there, and passes when both stop without writing a database
   * - ``make layout-image-a1``
     - draws A1's layout into ``doc/layout_a1.png`` with the spares that A1 uses filled in blue,
       after it has written the spare table of the floorplan document again
