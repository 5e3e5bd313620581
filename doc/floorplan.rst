Gislaved-BTF floorplan
======================

Gislaved-BTF is laid out as one flat block on IHP SG13G2. Its six SRAMs (three lanes) stand in
three rows of two at the right edge, and each lane's I and Q data leave their SRAM pins into a
horizontal channel, where the sliced registers sit in bit-ordered columns under the pins. The rest
of the logic fills the left region, next to the sample, excitation and bus pins. Both clocks enter
at the lower-left corner.

The figures below come from the flow run whose stage stamps are synth ``f982f859765c``, floorplan
``bc24359c8eef``, global placement ``8b001c877775`` and placement ``d46b5ee423a1``
(``build/flow/stamps``). A stamp is the hash of the stage's inputs and of the stamp before it, so
the same checkout gives the same run name.

Outline
-------

The outline is computed by ``flow/outline.tcl`` from the synthesized netlist before the floorplan
is initialized. It sums the standard-cell area after the ABC buffers are removed, adds the growth
that scan replacement and tie repair will bring, adds the SRAM area, and sizes the core for 54%
utilization at an aspect of 1.6 (width over height). The height is rounded to whole rows and the
width to whole sites. The derivation is written to ``reports/.../outline.txt``. The table gives the
derivation at RTL freeze (release 1.1), which fixed the outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after buffer removal
     - 583,388 um2
   * - scan replacement of 4,333 registers
     - 62,894 um2
   * - tie cells for registers without a reset
     - 20,016 um2
   * - standard cells at the floorplan
     - 666,298 um2
   * - six SRAMs (685.49 x 219.77 um)
     - 903,901 um2
   * - core, at 54%
     - 2,159.04 x 1,349.46 um (2,913,538 um2)
   * - die, with 10.08 um and 11.34 um margins
     - 2,179.20 x 1,372.14 um

The synthesized netlist has 45,690 cells (43,329 without ABC buffers). The lane cores (15,083 cells
for three lanes), the phase generators (9,968) and the drift compensator (6,743) make up most of it.

The outline stays fixed once frozen (``BTF_FROZEN_CORE`` in ``flow/floorplan.mk``, and the
derivative's own in ``4l/flow/config.mk``). The mended netlist of release 1.5 (46,911 cells, 705,442
um2 of standard cells at the floorplan) would derive a core of 2,183.52 x 1,364.58 um at 54%, and
filled the frozen core to 55.24% by the outline's estimate (55.26% at the floorplan, run
``mend-1.5``). The estimate counts a tie cell for each constant input, as the flow's tie repair
makes them. Since release 1.5.1 the floorplan's last step (``flow/ties.tcl``, sourced by
``flow/pdn_check.tcl``) lets the ties of one register's bits, and of neighbouring SRAM pins of one
macro and one value, share a cell, at most 8 loads to a cell as the spare clusters' ties, and an
SRAM group at most 30 um across. In A0 2,339 of 2,852 tie cells go (16,980 um2), and the core at
the floorplan is 54.67% full (run ``layout-1.5.1``); the derivative's is 54.82%. Ports keep a tie
cell each, beside their pins, and a tie drives no timing arc.
``make synth`` writes the count for each unit to ``reports/.../synth_units.txt``.

Regions
-------

The core width is split into the left region, the SRAM block with its gaps, and a gap at the right
edge. The core height holds one SRAM row for each lane, a 4 um gap between lanes 1 and 2, and two
channels of equal height.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - left region
     - 728.06 wide
     - input registers, phase generators and excitation scalers at their lane's band, the drift
       compensator, the sequencer and the bus interface near the bottom pins
   * - SRAM block
     - 2 x 685.49 and three 20 um gaps
     - I SRAMs in the inner column, Q SRAMs in the outer one
   * - right gap
     - 20 wide
     - the drain control wires down to channel B, under no SRAM
   * - SRAM rows
     - 219.77 tall each
     - from the top: lane 0 (R0, on the top edge), lane 1 (MX), lane 2 (R0)
   * - gap between lanes 1 and 2
     - 4 tall
     - nothing: the two SRAMs' halos, with no row
   * - channels A and B
     - 343.07 tall each
     - sliced registers of the lanes on either side, their adders and delay cells, and the drain
       registers of the channel's data bits in its right 200 um

Lanes 1 and 2 stand back to back, so every SRAM faces its pins into a channel: lanes 0 and 1 into
channel A, lane 2 into channel B, which reaches down to the core's bottom edge. The SRAMs are
placed by ``flow/macros.tcl``, which finds them by instance name and computes their positions from
the core box.

The top edges of lanes 1 and 2 face each other across a gap of two SRAM halos, 4 um. The kit's SRAM
draws its NWell up to its top edge and its Metal2 to within 0.03 um of it, so two top edges that
touch break the kit's NWell space (NW.b, 0.62 um) and Metal2 space (M2.b, 0.21 um) all along the
edge. Sign-off's DRC takes the kit's SRAMs as black boxes and does not see these rules between two
SRAMs; the own check ``scripts/checks/sram_edges.py`` (``make check-sram-edges``) runs the kit's main
and maximal decks on a strip along every SRAM edge of the final GDS instead, and the floorplan check
holds every two SRAMs at least 3.99 um apart. ``flow/macros.tcl`` stops if two SRAMs stand closer
than the gap.

Rows are cut 2 um around each SRAM. Soft blockages 20 um wide cover the gaps beside each SRAM and
reach 20 um into the channel at both ends of its pin edge, so that the placer keeps logic out of
the channel mouths. Repair buffers may still be placed there.

Bit slices
----------

``scripts/flow/slices.py`` gives every sliced register a site, and ``flow/slices.tcl`` fixes it
there before global placement. Bit ``b`` is centered on the x position of data bit ``b`` of its
SRAM (17.68 um apart), in a row counted from the pin edge into the channel.

.. list-table::
   :header-rows: 1

   * - Register
     - Row from the pin edge
     - Aligned with
   * - ``u_accum_S.rd_data[b]``
     - 1
     - ``A_DOUT[b]``
   * - ``u_accum_S.wr_data[b]``
     - 3
     - ``B_DIN[b]``
   * - ``u_demod_S.product[b]``
     - 5
     - ``A_DOUT[b]``
   * - drain output register of ``drn_data[n]``
     - the row of its pin
     - three columns next to the right core edge
   * - ``u_drain.skid_data[n]``
     - the row of its pin
     - three columns left of the output registers

The drain bits of a missing lane (``drn_data[255:192]`` at three lanes) are tied low and have no
register. The sliced registers stay fixed through detailed placement, which otherwise moved them by
up to 19 um to make room for repair buffers. ``make place`` checks that each one is within 10 um of
its site and that every ``rd_data`` register is within 30 um (Manhattan, from its D pin) of its
``A_DOUT`` pin. In the run named above all 912 registers are on their sites, and the farthest
capture register is 15.5 um from its pin.

Pins
----

``flow/pins.tcl`` places every signal pin from the SRAM positions and the row grid. Pins on the
left and right edges are on Metal3, pins on the bottom edge on Metal2.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``clk``, ``rst_n``
     - left
     - 4.2 and 8.4 um above the core's bottom edge
   * - ``axi_aclk``, ``axi_aresetn``
     - bottom
     - 4.8 and 9.6 um right of the core's left edge
   * - ``adc_data``, ``exc_data`` of lane ``l``
     - left
     - spread over lane ``l``'s SRAM row, 20 um in from its ends
   * - ``adc_valid``, ``adc_turn``, ``exc_valid``
     - left
     - at the boundary between lanes 1 and 2
   * - ``drn_data[127:0]``, ``drn_valid``, ``drn_last``, ``drn_ready``
     - right
     - in channel A, three data bits per row, centered in the channel
   * - ``drn_data[255:128]``
     - right
     - in channel B, likewise (bits 255:192 are tied low at three lanes)
   * - ``scan_*``, then ``s_axi_*`` by channel (aw, w, b, ar, r)
     - bottom
     - from 24 um right of the core's left edge, 4.8 um apart, within the left region

Power grid
----------

The grid is drawn by ``flow/pdn.tcl``. Metal1 follow-pin rails run along every row. TopMetal1
straps of 2.2 um run upright across the whole core at a pitch of 75.6 um, joined to the rails by
via stacks, and they are the block's supply pins ``VDD`` and ``VSS``. Over each SRAM, Metal5 straps
of 2.0 um every 40 um cross the SRAM's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to ``VDD``,
``VSS!`` to ``VSS``) and connect up to TopMetal1. Nothing is drawn on TopMetal2. Signals route on
Metal2 to Metal5, with Metal1 for pin access.

Clock entry and scan
--------------------

``clk`` enters on the left edge and ``axi_aclk`` on the bottom edge, both at the lower-left corner
of the core. The tree is built from there in the clock tree stage.

Every register is replaced by ``sg13g2_sdfrbpq_1`` at the end of the floorplan stage, before the
power grid. After global placement ``flow/scan_stitch.tcl`` sorts the scan flops by the clock port
that reaches them, orders each domain along a serpentine of 60 um bands, and cuts it into chains of
equal length: chains 0 to 6 in the ``clk`` domain and chain 7 in the ``axi_aclk`` domain. A
synchronizer's first stage is always stitched right ahead of its second stage, so no chain ends on
one. In the run named above the chains hold 573 or 574 flops (``clk``) and 320 flops
(``axi_aclk``).

The wrapper's 624 hold delay cells look like buffers to the tools, which remove them at the
floorplan and again in timing-driven global placement. Their nets are therefore set dont_touch
from the start of the floorplan stage, and the floorplan check counts them after global
placement. The stages after placement must keep them too.

Clock tree
----------

The ``clk`` tree is a scripted trunk with the tool's leaves below it, built by
``flow/clock_trunk.tcl`` before the tree stage. Its buffers are ``sg13g2_buf_16``, and its nets
route on Metal4 and Metal5 with double width and spacing (rule ``clk_trunk``). The trunk starts at
a root buffer beside the ``clk`` pin, runs along the bottom of the left region and up the gap beside
the SRAM block to a center buffer between channels A and B, and branches at the mouth of each
channel. A repeater is placed every 800 um of trunk. Five taps end the trunk:

.. list-table::
   :header-rows: 1

   * - Tap
     - Drives
   * - ``front``
     - every clock pin of the left region, below a tree of the tool's
   * - ``a_lanes``, ``b_lanes``
     - the clock gates, SRAM clock pins and other registers of the lanes in that channel, below a
       tree of the tool's
   * - ``a_drain``, ``b_drain``
     - the drain's four clock gates of that channel directly

Every clock gate is cloned by register cluster before the tree is built. IHP's only clock gate,
``sg13g2_slgcp_1``, is a weak driver, and a whole gate drove trees across a slice row of up to
650 um or across the drain's columns in both channels (run ``skew-cause``). The registers of each
gate are grouped by region (front, channel A, channel B) and by squares of 200 um, the tree's
buffer distance, at most 32 to a group, and each group gets a copy of the gate (``<gate>_c<n>``)
at its centroid; the gate keeps its largest group. The copies share the gate's enable and scan
enable. The leaves use ``CTS_CLUSTER_SIZE`` 8 and ``CTS_BUF_DISTANCE`` 200, and every gate's output
net gets a tree of its own. Where the tool hangs more than eight buffers on one buffer, copies of
that buffer on the same input net take eight each. Each net that the scripts make is named apart
from the buffer that drives it, so that a SPEF reader cannot take a node of the net for a pin of
the buffer.

After the tree, ``flow/cts_repair.tcl`` balances it. Every leaf whose registers all arrive more than
0.45 ns before the latest ``clk`` register gets delay stages ahead of its driver, and early registers
on a leaf that also feeds a late gate get a buffer and delay stages of their own. ``axi_aclk`` gets
delay stages at its root until its crossing registers see the same mean arrival as those of
``clk``. The constraints are then read again with ``::clock_tree_built`` set, so that the port
budgets count from the mean arrival of the built tree, and timing is repaired at both corners.

The placement estimate ranks the sinks only to about 0.1 ns against sign-off's parasitics, so the
leaves are balanced twice more where the wires are better known (``flow/clock_lift.tcl`` holds the
procedure all three share). After global routing, ``flow/clock_balance.tcl`` lifts them on the
global routes with sign-off's slow-corner capacitance (1.12 times the platform's) and the kit's
20 ohm cut resistance to within 0.38 ns of the latest sink, and repairs timing on the new
arrivals. Each ECO round lifts them once more on the flow's extraction with the same scaling, to
within 0.40 ns (``flow/eco_clock.tcl``).

The flow constraints time ``scan_en`` and ``scan_mode`` at three core cycles and bound the raw
resets at three core cycles too, because those paths toggle only in shift, where the shift
constraints give them 24 ns. Sign-off times each mode with its own constraints.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 2.604
     - 0.498
   * - ``clk``
     - fast
     - 1.401
     - 0.348
   * - ``axi_aclk``
     - slow
     - 2.295
     - 0.068
   * - ``axi_aclk``
     - fast
     - 1.000
     - 0.046

These are placement estimates on the tree stage's database of run ``release-1.0.1`` (``make
check-clock-tree-cts``). They read the tree about 0.4 ns later than sign-off's parasitics do, and
the figures that count are those of ``make signoff`` on sign-off's parasitics (README).

Spare cells
-----------

The block carries spare cells in the base layers, so that a later logic fix needs metal layers
only. The set follows the fixes this block is likely to need, region by region
(``flow/spares.tsv``), about 1% of the function's cells in all:

- Each lane's core (``lane0`` to ``lane2``): a sign or saturation fix in the sample path of the
  demodulator or accumulator, which takes XOR2 and XNOR2 for a sign, MUX2 for a clamp select,
  NAND2, NOR2, A21OI and O21AI for a compare, and a few flops to keep a pipeline stage balanced.
- The drain by the right edge, in each channel (``drain_a``, ``drain_b``): a field of the drain
  packet moved or added, which is mostly MUX2 on the packet bits, with flops for a registered
  field.
- The front end (``front``: drift compensator and phase generators): a gating or enable fix, which
  takes AND2, OR2, NAND2, NOR2 and MUX2.
- The sweep sequencer (``seq``) at the bottom: a control fix, which takes NAND2, NOR2, AND2, OR2,
  A21OI and O21AI and flops for a state bit.
- The bus interface (``bus``) at the bottom, in the ``axi_aclk`` domain: a sticky status bit read
  over the bus, which takes a flop, an OR2 and a MUX2 bit of the read path.

Every region also gets inverters and buffers. ``flow/spares.tcl`` places each region's spares in a
cluster at the centroid of the region's own cells, found by query on the placed block, and detailed
placement legalizes them around it, clear of the fixed slice registers, the SRAM halos and the
clock trunk's buffers, which are placed later and legalized among them. The spare flops are
``sg13g2_sdfrbpq_1``, made before the scan stitching and the tree: each is clocked from its
region's clock port and reset by the region's synchronized reset, has D tied low and Q only to
the next flop of its region's chain, and carries no dont_touch, since that would stop the tree
builder. An ECO that uses one rewires its D pin and adds loads to its Q net. Where the new stage
has no reset, the ECO also moves the flop's reset pin to a tie-high net, as revision A1 does for
the two view stages of ``ERRORS`` bit 3. The spare gates are made after the stitching, with every
input tied low through ``sg13g2_tielo`` cells (eight inputs to a tie cell), outputs open, and
dont_touch on the gates and their tie cells. Every spare is named
``spare_<region>_<kind>_<n>`` and every tie cell ``spare_<region>_tie_<n>``, so that a metal-only
ECO finds them by query.

The table below is written by ``make spare-table`` (``scripts/flow/spare_table.py``) from the final
databases of both revisions. It counts the spares of revision A0 (run ``release-1.1``) by kind and
region and checks that A0 uses none of them. The rows "used in A1" and "free in A1" and the list
after the table show which spares revision A1 uses, each with the gate of A1's logic table that it
carries and the pins rewired on it. The script fails if a spare that A1 uses is not explained by
exactly one gate of that table. With ``SPARE_DB_A1`` set empty, it writes A0's count alone.
Revision A1 is described in Gislaved-BTF revision A1.

.. include:: spare_cells.rst

Routing and ECO
---------------

Global routing uses the tracks and layer adjustments above, with every clock net on Metal4 and
Metal5. Antennas are repaired at global route with a ratio margin of 30%, and again after
detailed routing. Every antenna diode is a load, so each of those repairs is followed by a split of
the nets that its diodes took over the fanout limit of 8: at global route in
``flow/antennas.tcl``, and after detailed routing in ``flow/route_fanout.tcl``, which buffers
them with ``repair_design``, reroutes the nets that changed and stops the stage if a net over 8
loads is left. The global route cannot leave the detailed router nothing to repair: in the spares
build a gate that the global route put at a cumulative ratio of 5.2 and one at 126 (the limit is
200) broke the rule on their detailed routes, and one buffer's net took 8 diodes there (run
``route-fanout``). The fill is plain ``sg13g2_fill_*`` cells, because IHP's decap cells can break
M1.b. In run ``route-3l`` global routing had no overflow (Metal2 39%, Metal3 37%), and detailed
routing ended clean with 2.04 m of wire and 80 antenna diodes.

``make eco`` works on the routed database in a variant of its own (``results/.../eco``), in two
rounds of a session each, and names no cell or net of the flow. Round 1 reads the flow's
extraction with sign-off's capacitance scaling (1.12 at slow, 0.88 at fast) and stops if a net with
a load has no parasitics. It buffers any port without a buffer, puts diodes at the gates of the
strict antenna list (``make eco-antenna``), lifts the early ``clk`` leaves to within 0.40 ns of the
latest sink, repairs slew, capacitance, fanout, setup (0.1 ns margin) and hold (0.05 ns) at both
corners, legalizes the changed cells and reroutes every net whose connections changed and every
trunk net (the router tears up trunk wires beside new cells). Round 2 does the same on its own
extraction of round 1's result, then fills, connects the supplies and streams the GDS again. The
number of rounds is ``BTF_ECO_ROUNDS`` (2 for A0 and ``btf-lp``, 3 for the four-lane derivative); each
round but the last writes its database and extraction for the next, and only the last fills. A
round's new nets have no extracted load until the next round, so a part whose last round still
adds buffers by ``repair_design``'s wire-load estimate needs a round after it.

Running the flow
----------------

The flow is OpenROAD-flow-scripts with the hooks in ``flow/`` and ``scripts/flow/``, run from the
repository root with 8 threads:

.. code-block:: sh

   make synth       # synthesis and the count by unit
   make floorplan   # outline, scan replacement, SRAMs, pins and power grid
   make gpl         # bit slices, global placement and scan stitching
   make place       # repair, detailed placement, slice check and picture
   make cts         # clock trunk, leaves, balance and repair at both corners
   make grt         # global route, repair and antenna repair
   make route       # detailed route, split of nets over 8 loads, fill cells
   make final       # final database, netlist, parasitics and GDS
   make eco         # ECO by query on the routed database, in the eco variant
   make signoff     # all of the above, the whole sign-off run and the project's own checks

Each target redoes a stage only when the content of its inputs changed. ``make check-floorplan``
holds the global placement to the targets above (utilization, aspect, SRAM orientation,
keep-outs, pin edges, scan chains and layers). ``make check-floorplan-bad`` and
``make check-slices-bad`` show both checks failing on the bad inputs in ``tests/cases``.

Placement results
-----------------

The placement run named above gives the figures below at the slow corner (1.08 V, 125 C), with ideal
clocks, scan flops, clock gates, 5% derates and the clock uncertainty. Functional mode holds
``scan_en`` and ``scan_mode`` low, as the functional constraints do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed standard cells (no fill)
     - 49,907 cells, 694,589 um2
   * - worst setup slack, functional mode
     - -0.114 ns (total negative slack -0.114 ns)
   * - worst hold slack, functional mode
     - -0.016 ns
   * - worst setup slack with the flow constraints
     - -0.114 ns, the same path

The one failing path runs from ``drn_ready`` to ``u_drain.drn_data[155]`` in channel B, whose
input budget counts from an ideal clock here. With the tree built and the budget counted from the
mean clock arrival, the tree stage closes it (slack +0.190 ns at slow after repair). The drift
compensator's ``level`` register, which held the worst path before ``DRIFT_DELAY`` 6, no longer
shows among the worst 40 endpoints, and its new ``part_mid`` stage has 0.66 ns of slack.

Four-lane derivative
--------------------

The four-lane derivative ``btf_4l`` is laid out on the same plan with a fourth SRAM row. Its
outline comes from the same method (``flow/outline.tcl``, 54% at an aspect of 1.6) on its own
synthesized netlist, and is fixed at its RTL freeze (run ``place-4l``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``btf``
     - ``btf_4l``
   * - standard cells at the floorplan
     - 666,298 um2
     - 827,697 um2
   * - SRAMs
     - six, 903,901 um2
     - eight, 1,205,201 um2
   * - core
     - 2,159.04 x 1,349.46 um
     - 2,455.68 x 1,534.68 um
   * - die
     - 2,179.20 x 1,372.14 um
     - 2,475.84 x 1,557.36 um
   * - left region
     - 728.06 um wide
     - 1,024.70 um wide
   * - channels A and B
     - 343.07 um tall
     - 325.80 um tall

The SRAM rows are, from the top: lane 0 (R0, on the top edge, pins down), channel A, lane 1 (MX,
pins up), lane 2 (R0, pins down, back to back with lane 1 across a 4 um gap), channel B, and lane 3 (MX, pins up, on
the bottom edge). Channel B therefore lies between lanes 2 and 3 and holds both lanes' sliced
registers, and the drain registers of ``drn_data[255:128]`` stand in its right 200 um. Lane 3's
input registers, phase generator and excitation scaler sit in the left region's bottom band,
beside the sequencer and the bus interface. The pin sides and layers are those of ``btf``, with
lane 3's ``adc_data`` and ``exc_data`` bits on the left edge in lane 3's band.

The derivative's flow (``4l/flow/config.mk``) includes the released settings of every stage and
uses the released hooks where they fit both parts. Its own hooks in ``4l/flow`` place the SRAMs and
pins (``macros.tcl``, ``pins.tcl``), build the clock trunk for four rows (``clock_trunk.tcl``) and
make the spares of nine clusters (``spares.tcl``, ``spares.tsv``, with lane 3's cluster added).
Each finds its objects by query below the top's instance ``u_btf`` and derives every position from
the core box and the SRAM rows. Two more of its hooks differ from the released ones in routing
(``antennas.tcl``, ``route_fanout.tcl``), for the tool traps of run ``route-4l``. The hooks of each
stage are set in ``4l/flow/hooks.mk``. Its Python scripts in ``4l/scripts`` load the released ones
unchanged and read the names without that prefix. The targets are those of ``btf`` with the
prefix ``4l-`` (``make 4l-synth`` to ``make 4l-eco``), building in ``build/4l``.

The derivative's spares stand in nine clusters, lane 3's added to the eight of ``btf`` with the
same kinds and mix. The table below is written by ``make 4l-spare-table``
(``4l/scripts/spare_table.py``) from the derivative's final database, and the script fails if a
region has no spare or a spare is used.

.. include:: spare_cells_4l.rst

``make 4l-check-floorplan`` holds the derivative's global placement to the released floorplan
rules and three of its own: eight SRAMs, 256 drain pins, and chains 0 to 6 of 640 to 840 flops and
chain 7 of 250 to 400. ``make 4l-check-floorplan-bad`` shows it failing on measurements with six
SRAMs and a chain 7 of 750 flops. ``make 4l-check-slices`` checks all 704 sliced registers of the
four lanes and the 512 drain registers of both channels.

Low-power implementation
------------------------

The low-power implementation ``btf-lp`` is laid out anew from its own netlist with the floorplan,
scripts and settings of ``btf``, A0's frozen outline and the scan stitch among them. Its own hooks in ``lp/flow`` are these:

.. list-table::
   :header-rows: 1

   * - Hook
     - What differs, and why
   * - ``clock_trunk.tcl``, ``cts_repair.tcl``
     - The tree's leaves (buffers that drive only clock pins) are ``sg13g2_buf_4`` with no dummy
       loads: the leaves below the clock gates are downsized to ``buf_4``, and the tap trees' leaves
       whose sinks end 0.45 ns or more before the latest one as well, each put back where its output
       slew at slow would pass 0.15 ns. A downsized leaf below a gate whose sinks then end within
       0.05 ns of the latest sink before the downsizing goes back to ``buf_8``. Every buffer above the
       leaves is ``buf_8``, where the builder gave ``buf_4`` too: a ``buf_4`` that drives buffers over
       an upper level's longer wire takes 0.20 to 0.24 ns at slow where a ``buf_8`` takes 0.13 to
       0.15 ns, and put ``clk``'s mean arrival outside the 0.10 ns window against revision A1's. The
       trunk is the released one.
   * - ``config.mk``, ``lp.mk``
     - The balance after global routing and the ECO's balance lift the early sinks to 0.48 ns below
       the latest one, where the released parts take 0.38 and 0.40 ns (release 1.5.1).
   * - ``route_layers.tcl``
     - Frees from its hold the one delay cell that synthesis mapped into this netlist's logic, which
       the floorplan held with the SRAM wrappers' delay cells.
   * - ``eco_arrival.tcl``
     - Chooses the ``axi_aclk`` root stage again after the ECO, on extracted parasitics, so that the
       bus clock's mean arrival at slow comes nearest revision A1's. The tree stage had matched it to
       the ``clk`` crossing registers on placement estimates, and the gated bus registers' trees
       left it 0.18 ns after A1's. Where no single cell comes within 0.05 ns, an ``sg13g2_buf_2``
       beside the delay cell drives the wire to the tree's root.

The antenna hook of global routing is the four-lane derivative's, used as it is. The ECO starts from a
copy of the routed database in which the SRAM wrappers' delay cells are free (``flow/eco_source.py``,
first written for this implementation, where hold repair stopped with RSZ-3009 on a driver whose only
loads were held delay cells, and released in 1.5.1 for A0 too). The spare cells
are A0's eight clusters with the same kinds and counts. ``make lp-check-floorplan`` holds the
implementation's global placement to the released floorplan rules, and ``make lp-check-slices``
checks its 912 sliced registers.
