Gislaved-BTF integration guide
==============================

Gislaved-BTF is a hard macro of 2,179.20 x 1,372.14 um on IHP SG13G2. It runs its three lanes and
six two-port SRAMs on ``clk`` at 115 MHz and its AXI4-Lite slave on ``axi_aclk``, which is ``clk``
divided by 2. The samples and the excitation use the left edge, the drain link uses the right
edge, and the bus, the scan ports and the bus clock use the bottom edge. The top edge has no pins.
The supply pins are TopMetal1 straps across the whole core, and TopMetal2 is left to the chip.
The ports and registers are specified in Gislaved-BTF interface. A four-lane derivative,
``btf_4l``, is a second macro with its own outline and views, and the section Four-lane derivative
gives what differs for it.

Revisions
---------

Two revisions of the block exist. Revision A0 is release 1.1, and revision A1 is release
1.2. A1 was made from A0's routed block with the spare cells and metal alone, and it adds bit 3 of
``ERRORS`` and the ``REVISION`` register. How it was built is given in Gislaved-BTF revision A1.

Software tells the revisions apart by a read at offset 0x40:

.. list-table::
   :header-rows: 1

   * - Read of 0x40
     - Revision
   * - OKAY, data 1 (``REVISION``)
     - A1
   * - SLVERR, data 0
     - A0, taken as revision 0

On A1, ``ERRORS`` bit 3 is the aborted flag. It is set when an abort takes effect and cleared at an
accepted start, and it is read through the same view and with the same lag of two bus cycles as
bits 2:0. Like them it reads 0 while the core is in reset. On A0 the bit reads 0. A write to
``REVISION`` answers SLVERR, and on A1 the unmapped offsets start at 0x44. The drain packet is the
same on both revisions.

For the chip, A1 keeps A0's pins, outline and supply straps, and its abstract LEF is equal to A0's.
Its layout differs from A0's on Metal1 to Metal4 and Via1 to Via3 only, and the base layers,
Via4, Metal5, TopVia1 and TopMetal1 are A0's. The timing models are not A0's, because three
registers of the read channel take their data through new gates. The setup constraint of
``s_axi_rready`` is the one that moves most, by about 0.7 ns at the slow corner (Gislaved-BTF
revision A1, section Views), so you must time a chip with A1 with A1's own models.

Views
-----

``make views`` writes every view from the ECO database into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - layout, as signed off
     - ``btf.gds``
     - ``make views``
   * - abstract, with antenna data on every signal pin
     - ``btf.lef``
     - ``make views``
   * - timing models of functional mode at the slow, typical and fast corners
     - ``btf_slow.lib``, ``btf_typ.lib``, ``btf_fast.lib``
     - ``make views``
   * - timing models of scan shift at the slow, typical and fast corners
     - ``btf_shift_slow.lib``, ``btf_shift_typ.lib``, ``btf_shift_fast.lib``
     - ``make views``
   * - final netlist
     - ``btf.v``
     - ``make views``
   * - final netlist with supply connections, for the chip's LVS
     - ``btf_pg.v``
     - ``make views``
   * - parasitics at the slow, typical and fast corners
     - ``btf_slow.spef``, ``btf_typ.spef``, ``btf_fast.spef``
     - ``make views``
   * - constraints of the functional and the scan shift mode
     - ``btf_func.sdc``, ``btf_shift.sdc``
     - ``make views``

The views in ``views/``, ``views/a1/``, ``views/4l/`` and ``views/lp/`` are those of release 1.5.3.
A0, A1 and the derivative are laid out as in release 1.5.2, with 4 um between the SRAMs of lanes 1
and 2; ``btf-lp`` is laid out again with a new clock tree, in the same outline, pins and supply
straps. A figure of this guide names the run that made it: the sign-off figures of release 1.5.3 are
in the README and ``runs/release-1.5.3.rst``, and a figure of an earlier run
describes an earlier layout and is a guide to the new one only.

``make views-a1`` writes the same files for revision A1 into ``build/views_a1``. Take every view
from the folder of the revision that your chip carries:

.. list-table::
   :header-rows: 1

   * - Revision
     - Committed views and manifest
     - Every view, rebuilt
   * - A0 (release 1.1)
     - ``views/``
     - ``build/views`` (``make views``)
   * - A1 (release 1.2)
     - ``views/a1/``
     - ``build/views_a1`` (``make views-a1``)

The GDS, both netlists and the parasitics of A1 differ from A0's, so the chip's LVS and flat
timing must read A1's.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The slow
and fast parasitics follow sign-off's corners, with the extracted capacitance scaled by 1.12 at
slow and by 0.88 at fast. The two SDC files stand alone, with every value resolved, so you can read
them with the netlist and the parasitics for flat timing of the chip.

Each timing model serves one mode, and both name the cell ``btf``: read ``btf_CORNER.lib`` when you
time functional mode and ``btf_shift_CORNER.lib`` when you time scan shift. Each is written from its
mode's constraints, one session a model. The functional models hold ``scan_en`` and ``scan_mode``
low and time the clocks at 8.695 ns and 17.39 ns; the shift models hold both high and time both
clocks at 40 ns, with ``scan_in[c]`` setup and hold against the clock of chain ``c`` and
``scan_out[c]`` clock to output. What the models leave out:

- ``scan_en`` and ``scan_mode`` have no arc in either model, because each mode holds them by case
  analysis. Their budgets are in the table of port budgets below.
- The resets have no arc either: they are bounded from the port without clock latency and have no
  hold check, which a Liberty arc cannot say. Their budgets are in the same table.
- The fast models pair the cells' -40 C view with the SRAM's -55 C view, since the kit has no
  -40 C view of the SRAM.

The LEF and the six Liberty models are also committed in ``views/``, where
``make views-commit`` copies them. The other files are not committed. Instead ``views/btf.sha256``
holds their SHA-256, so you can compare a rebuild with the released set. The header of that file
says how the GDS is hashed, because the GDS records carry time stamps.

Pins
----

Every signal pin lies on the die edge. Pins on the left and right edges are on Metal3 and pins on
the bottom edge are on Metal2. The samples and the excitation of each lane are spread over that
lane's SRAM row on the left edge, and ``adc_valid``, ``adc_turn`` and ``exc_valid`` sit at the
boundary between lanes 1 and 2. The drain bits 127:0 and the drain controls are in the middle of
channel A on the right edge, and bits 255:128 in the middle of channel B. The bottom edge holds the
bus clock and reset at the corner, then the scan ports, then the ``s_axi_`` channels in the order
aw, w, b, ar, r.

Some outputs are constant low. ``drn_data[255:192]`` would carry a fourth lane, which the design
does not have, and bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is low because the slave answers
only OKAY or SLVERR. The slave ignores ``s_axi_awprot``, ``s_axi_arprot`` and bits 1:0 of both
addresses.

The table below is generated from ``btf.lef``.

.. include:: integration_pins.rst

Clocks
------

Both clocks enter at the lower-left corner, ``clk`` on the left edge and ``axi_aclk`` on the
bottom edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - What the chip delivers
   * - ``clk``
     - 8.695 ns (115 MHz)
     - the core clock from the chip's clock generator
   * - ``axi_aclk``
     - 17.39 ns (57.5 MHz)
     - ``clk`` divided by 2 in the clock generator, with rising edges aligned to ``clk``

Every transfer between the two domains is synchronous and timed by STA at one core period, with no
synchronizer on the data. The rising edges of ``axi_aclk`` must therefore reach the block's port
within 0.20 ns of the matching ``clk`` edge at every corner. The block's SDC adds 0.20 ns to the
setup and hold uncertainty of every path between the clocks for this. A larger difference breaks
hold on one side or setup on the other, and no simulation will show it. In the chip's constraints,
define ``axi_aclk`` at the block's port as a clock generated from ``clk`` and divided by 2.

The block's clock trees are built from the corner pins. The figures below are from run
``release-1.1`` (the project's clock tree check on sign-off's parasitics of each corner) and, for
the mean arrival at the port registers, from the ``clocks`` check of the same run.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ns)
     - Insertion (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 1.818
     - 2.164
     - 0.429
   * - ``axi_aclk``
     - slow
     - 1.979
     - 2.102
     - 0.171
   * - ``clk``
     - fast
     - 0.790
     - 0.925
     - 0.155
   * - ``axi_aclk``
     - fast
     - 0.802
     - 0.851
     - 0.067

The port budgets below count from the mean arrival. Balance the chip's tree so that the chip's
registers on paths to and from the block are clocked at that time. The Liberty models time every
arc from the clock port, so they already contain the block's tree.

Resets
------

Both resets are active low and asynchronous at the port. Hold ``rst_n`` low for at least 16
``clk`` cycles (8 ``axi_aclk`` cycles) and ``axi_aresetn`` low for at least 8 ``axi_aclk`` cycles
(16 ``clk`` cycles), with both clocks running. The testbench applies the resets at these lengths.

Each reset port is sampled by a two-flop synchronizer (``btf_reset_sync``) on its own clock, and
the synchronized reset clears its domain. The other domain learns of it through a second two-flop
synchronizer (``btf_sync``) on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Own synchronizer
     - Passed to the other domain by
   * - ``rst_n``
     - ``u_rst_core`` on ``clk``
     - ``u_sync_core_reset`` on ``axi_aclk``
   * - ``axi_aresetn``
     - ``u_rst_axi`` on ``axi_aclk``
     - ``u_sync_bus_reset`` on ``clk``

Because the port is asynchronous, the first edge after it falls may resolve either way, so the
synchronized reset is low for at least one cycle fewer than the port. For ``rst_n`` it must be low
across an ``axi_aclk`` edge, which comes on every second ``clk`` edge, so the synchronizers need
``rst_n`` low for 3 ``clk`` cycles. For ``axi_aresetn`` one bus cycle of synchronized reset always
covers a ``clk`` edge, so the synchronizers need 2 ``axi_aclk`` cycles. The required lengths above
leave a margin over both.

Note that the synchronizers sample the port on assertion too. A reset asserted while its clock is
stopped does nothing, so a power-on reset must last until both clocks have run for the lengths
above. Each reset takes effect at the second rising edge of its clock after the port falls, and the
domain's outputs are low from that edge. A core reset alone cuts a drain packet in flight, so the
drain receiver must drop a packet that ends without ``drn_last``. What each reset alone does is
given in Gislaved-BTF interface, section Resets.

Port timing
-----------

Every input is captured by a register and every output comes from one, so no path crosses the block
combinationally. The table gives the largest input or output delay that the block was signed off
with, counted from the mean clock arrival at its registers. The least delay is 0 ns at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode (ns)
     - Scan shift (ns)
   * - ``adc_valid``, ``adc_turn``, ``adc_data``
     - ``clk``
     - input 3.5
     - input 16.0
   * - ``exc_valid``, ``exc_data``
     - ``clk``
     - output 3.9
     - output 16.0
   * - ``drn_ready``
     - ``clk``
     - input 4.3
     - input 16.0
   * - ``drn_valid``, ``drn_last``, ``drn_data``
     - ``clk``
     - output 4.3
     - output 16.0
   * - ``s_axi_*`` inputs and outputs
     - ``axi_aclk``
     - 8.7 each way
     - 16.0 each way
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 3.478 each way
     - 16.0 each way
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``axi_aclk``
     - 6.956 each way
     - 16.0 each way
   * - ``rst_n``
     - ``clk``
     - input 3.478, at most 8.695 to its synchronizer
     - input 16.0, at most 40.0 to every register
   * - ``axi_aresetn``
     - ``axi_aclk``
     - input 6.956, at most 17.39 to its synchronizer
     - input 16.0, at most 40.0 to every register
   * - ``scan_en``, ``scan_mode``
     - ``clk`` and ``axi_aclk``
     - held low; no timed path
     - held high while shifting; input 16.0, and at most 24.0 from the port to every load when
       the tester switches them between shift and capture

In scan shift both clock ports run at 40 ns (25 MHz). The scan and reset budgets are 40% of the
period of their clock. The resets are bounded from the port without clock latency and have no hold
check.
``scan_en`` and ``scan_mode`` are held by case analysis, low in functional mode and high in shift,
so sign-off times no path from them. The tester switches them between shift and capture, so the
project's own scan enable check times both from the port to every load in shift at the slow corner
with sign-off's parasitics against 24 ns (the shift period less the input delay); the README gives
its latest figures.

The excitation of the beat on ``adc_`` in cycle n is on ``exc_`` in cycle n + 8, exactly, so the
kicker path can be aligned on a fixed delay.

Drivers and loads
~~~~~~~~~~~~~~~~~

Sign-off timed the block with an ``sg13g2_buf_4`` driving every input, clocks included, and 20 fF
on every port. The Liberty models are written from the same constraints without
``set_driving_cell``, so their arcs hold no driver delay and the chip's own driver is counted once
in your STA. Their output arcs are tables in the load. An output that drives more than 20 fF in
the chip is later than at sign-off and leaves less of its budget outside the block.

Power
-----

Supply straps
~~~~~~~~~~~~~

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``. They run upright over the whole
core height, and each net repeats at the pitch below. The first ``VSS`` strap is centered 13.6 um
right of the core's left edge (23.68 um from the die's), and each ``VDD`` strap lies 37.8 um right
of a ``VSS`` strap.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width (um)
     - Pitch (um)
     - Full-height straps (run ``closure-2``)
   * - ``VSS``
     - TopMetal1
     - 2.2
     - 75.6
     - 29
   * - ``VDD``
     - TopMetal1
     - 2.2
     - 75.6
     - 28

In run ``closure-2`` the LEF also carries short TopMetal1 pieces at the SRAM block, four of ``VDD``
and two of ``VSS``, which are pins too (32 ``VDD`` and 31 ``VSS`` pin shapes in all). Below
TopMetal1, Metal5 straps over the SRAMs and Metal1 rails along every row complete the grid.

Supply connection and current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

You must join every TopMetal1 strap of ``VDD`` and ``VSS`` to the chip's TopMetal2 rails at each
crossing, the short straps at the SRAM block included. Along each strap the joins must be at most
200 um apart, and neither end of a strap may lie more than 200 um from a join. Through these joins
the chip must deliver 50.2 mA on ``VDD`` and take the same current back on ``VSS``. The figure is
the sustained workload's 53.55 mW at the typical corner divided by 1.20 V (44.6 mA), raised by the
ratio of the fast corner's current to the typical one's, 1.1255, which
``scripts/checks/corner_current.tcl`` computes on the same activity with each corner's parasitics
(53.39 mW at 1.20 V and 66.10 mW at 1.32 V in run ``release-1.1``). With this rule no strap
carries more than 0.90 mA (2.7% of the TopMetal1 limit), and no join carries more than 1.45 mA, so
a single TopVia2 cut of 10 mA per join is enough (current density check of run ``release-1.1``).

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail. The drops of the block and of the chip
add, so the limit is shared between them. In run ``release-1.1`` the block itself used 0.081% on
``VDD`` and 0.069% on ``VSS``, measured with every TopMetal1 pin shape as an ideal supply. The
chip's grid down to the block's pins, including each strap between the chip's feed points, must
therefore stay within 2.919% on ``VDD`` and 2.931% on ``VSS``.

TopMetal2
~~~~~~~~~

The block draws nothing on TopMetal2 or TopVia2 (the project's TopMetal2 check, run ``closure-2``),
and TopMetal2 above it belongs to the chip. The chip's TopMetal2 lines there must keep the kit's
rule TM2.bR. Where at least one of two TopMetal2 lines is wider than 5.0 um and they run side by
side for more than 50.0 um, they must be at least 5.0 um apart. This holds for power straps and
rings too. The kit's deck leaves inductor (``IND``) regions out of this rule.

Outline, halo and blockages
---------------------------

The outline was fixed at RTL freeze. The core of 2,159.04 x 1,349.46 um is inset by 10.08 um at
the left and right edges and by 11.34 um at the top and bottom, which is the 10.08 um margin rounded
up to whole sites (0.48 um) and whole rows (3.78 um). That margin ring holds no cells (none of the
167,695 instances in run ``release`` lies outside the core). The block therefore needs no halo
outside its outline, and you can place the chip's cells against it.

The LEF obstructs Metal1 to TopMetal1 over the whole block apart from the pins, so chip signals can
cross the block only on TopMetal2. The soft blockages and the 2 um row cuts around the SRAMs belong
to the block's own placement and are not in the LEF.

Scan
----

The block has 8 scan chains, with ``scan_in[c]`` entering chain c and ``scan_out[c]`` leaving it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in run ``release-1.1``
   * - 0 to 6
     - ``clk``
     - 580 or 581 each, spare flops included
   * - 7
     - ``axi_aclk``
     - 328, spare flops included

In shift, ``scan_en`` and ``scan_mode`` are high and both clock ports run at the shift rate.
``scan_mode`` bypasses both reset synchronizers, so the tester drives every register's reset
directly and must change the resets only while both clocks are stopped. Hold ``scan_en`` and
``scan_mode`` low in functional mode.

Spare cells
-----------

The block carries 475 spare cells for metal-only fixes, in clusters by region: each lane's core,
the drain in each channel, the front end, the sweep sequencer and the bus interface. Each is named
``spare_<region>_<kind>_<n>`` (kinds ``inv``, ``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``,
``xor2``, ``xnor2``, ``mux2``, ``a21oi``, ``o21ai`` and ``dff``), and the floorplan document counts
them by kind and region. The spare gates have their inputs tied low through ``spare_<region>_tie_<n>``
cells and their outputs open. The spare flops are scan flops in their region's chain, clocked and
reset in the region's domain, with D tied low; they count among the chains' flops above. A fix
that uses spares changes the block's metal layers only, and comes with new views. Revision A1 uses
16 gates and 1 flop of the sequencer's cluster and 18 gates and 2 flops of the bus interface's.
Its spare flops stay in their chains, so the chain lengths above hold for both revisions.

What you must still check
-------------------------

The block's sign-off leaves the following to the chip:

- Density. The block's DRC left density out, and the block carries no metal fill (in run
  ``closure-2`` the flow's fill step copied the routed database unchanged). Check density after
  your fill has covered the block.
- The inside of the SRAMs. The six ``RM_IHPSG13_2P_512x32_c2_bm_bist`` are black boxes to the
  block's DRC and LVS. Check them in the chip's merged layout with the kit's GDS.
- Antennas across the boundary. The block's antenna checks cover its own nets up to its pins.
  Check every chip net that meets a pin of the block with the LEF's antenna data for that pin:
  ``ANTENNAGATEAREA`` on the inputs, and ``ANTENNADIFFAREA`` on the outputs and on inputs that
  have an antenna diode inside.

Four-lane derivative
--------------------

The four-lane derivative ``btf_4l`` is a second hard macro with revision A1's function at
``LANES`` = 4, and its sign-off name is ``btf-4l``. Its top module instantiates ``btf`` as
``u_btf`` and adds no logic. The clocks, resets, modes, register map, scan ports and port
constraints are therefore those of ``btf``. The rules of the sections above hold for the
derivative, and this section gives its own figures. It takes 460 M samples/s. ``ID`` reads
0x42544604 (``LANES`` = 4 in bits 7:0) and ``REVISION`` reads 1, so software can tell the
derivative from ``btf`` by ``ID``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``btf``
     - ``btf_4l``
   * - die
     - 2,179.20 x 1,372.14 um
     - 2,475.84 x 1,557.36 um
   * - core
     - 2,159.04 x 1,349.46 um
     - 2,455.68 x 1,534.68 um
   * - signal pins on the left, bottom and right edges
     - 101, 124 and 259 (484)
     - 133, 124 and 259 (516)
   * - ``adc_data``, ``exc_data``
     - 48 bits
     - 64 bits
   * - ``drn_data[255:192]``
     - constant low
     - lane 3's I and Q
   * - drain packet of a step
     - a header and 427 data beats
     - a header and 320 data beats
   * - SRAMs
     - six
     - eight
   * - spare cells
     - 475 in eight clusters
     - 539 in nine clusters (run ``place-4l``)
   * - scan chain flops
     - 580 or 581 in chains 0 to 6, 328 in chain 7
     - 724 or 725 in chains 0 to 6, 330 in chain 7 (run ``place-4l``)
   * - view files
     - ``btf.*``
     - ``btf_4l.*``

The outline was fixed at the derivative's RTL freeze (run ``place-4l``) from 54% utilization at an
aspect of 1.6. The core is inset from the die by 10.08 um at the left and right edges and by
11.34 um at the top and bottom, as in ``btf``. No cell of the derivative's final database lies
outside the core (run ``signoff-4l``), so it needs no halo either.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pin layers and edges are those of ``btf``. Pins on the left and right edges are on Metal3,
pins on the bottom edge are on Metal2, and the top edge has no pins. The bottom edge carries the
same pins at the same positions as ``btf``, so the bus, the scan ports, ``axi_aclk`` and
``axi_aresetn`` need no change in the chip's routing.

The left edge is taller, and each lane's samples and excitation are spread over that lane's SRAM
row as before. Lane 0 is at the top, and ``adc_valid``, ``adc_turn`` and ``exc_valid`` still sit
at the boundary between lanes 1 and 2. Lane 3's ``adc_data[63:48]`` and ``exc_data[63:48]`` are
in the bottom band of the left edge, directly above ``clk`` and ``rst_n``. On the right edge,
``drn_data[127:0]`` and the drain controls are in the middle of channel A, and bits 255:128 in the
middle of channel B, which in the derivative lies between lanes 2 and 3.

In the data beats every bit of ``drn_data`` carries data, so the chip's drain receiver must
connect all 256 bits. The header gives ``SLOTS`` = 320 and ``LANES`` = 4. Bit 0 of
``s_axi_bresp`` and ``s_axi_rresp`` is constant low, as in ``btf``.

``make 4l-integration-pins`` writes the derivative's pin table below from the abstract
``build/views_4l/btf_4l.lef`` of run ``signoff-4l``, with the position of every pin.

.. include:: integration_pins_4l.rst

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make 4l-views`` writes every view of the derivative from its ECO database into
``build/views_4l``, with the files of the table in section Views renamed from ``btf`` to
``btf_4l`` (``btf_4l.gds``, ``btf_4l.lef``, ``btf_4l_slow.lib`` to ``btf_4l_shift_fast.lib``,
``btf_4l.v``, ``btf_4l_pg.v``, ``btf_4l_slow.spef`` to ``btf_4l_fast.spef``, ``btf_4l_func.sdc``
and ``btf_4l_shift.sdc``). Every timing model names the cell ``btf_4l``. The corners, the modes and
what the models leave out are those of ``btf``. ``make 4l-views-commit`` copies the LEF, the six
Liberty models and the manifest ``btf_4l.sha256`` to ``views/4l/``.

.. list-table::
   :header-rows: 1

   * - Design
     - Committed views and manifest
     - Every view, rebuilt
   * - ``btf_4l`` (release 1.3)
     - ``views/4l/``
     - ``build/views_4l`` (``make 4l-views``)

The derivative's own models must be used for its timing. They were built from the ECO database of
run ``signoff-4l``, and its sign-off runs compare a fresh build with them.

Clocks and port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The periods, the alignment of ``axi_aclk`` to ``clk`` within 0.20 ns and the port budgets of the
table in section Port timing are those of ``btf``, because the derivative's sign-off reads the same
constraints. The budgets count from the derivative's own mean clock arrival at its port
registers. You must balance the chip's tree to the derivative's figures below (run
``signoff-4l``, sign-off's parasitics), not to those of ``btf``.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival
     - Insertion (latest)
     - Skew
   * - ``clk``, slow
     - 2.054 ns
     - 2.283 ns
     - 0.351 ns
   * - ``clk``, fast
     - 0.892 ns
     - 0.979 ns
     - 0.136 ns
   * - ``axi_aclk``, slow
     - 2.317 ns
     - 2.458 ns
     - 0.210 ns
   * - ``axi_aclk``, fast
     - 0.945 ns
     - 1.001 ns
     - 0.082 ns

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The supply grid is made by the same rules as that of ``btf``. The ``VDD`` and ``VSS`` straps are
2.2 um wide on TopMetal1 at a pitch of 75.6 um, the first ``VSS`` strap is centered 13.6 um right
of the core's left edge (23.68 um from the die's), and each ``VDD`` strap lies 37.8 um right of a
``VSS`` strap. Across the derivative's core this gives 33 full-height straps of ``VSS`` and 32 of
``VDD``. With the short pieces at the SRAMs, the abstract has 39 pin shapes of ``VSS`` and 38 of
``VDD`` on TopMetal1, as the derivative's pin table gives.

You must join every strap to the chip's TopMetal2 as for ``btf``. On the sustained workload the
derivative takes 68.6 mW at the typical corner, 57.2 mA on ``VDD`` at 1.20 V and 64.4 mA at the
fast corner (run ``signoff-4l``). With joins at most 200 um apart, the largest current through one
join is 1.24 mA, which one TopVia2 cut carries, and the largest current of a TopMetal1 strap is
0.68 mA, 2.0% of its limit, so the join spacing of 200 um still holds. The derivative's own static
IR drop is 0.077% (0.92 mV), which leaves nearly all of the 3% limit to the chip's grid. The
project's TopMetal2 check finds nothing on TopMetal2 or TopVia2, as in ``btf``. The rule TM2.bR for
the chip's TopMetal2 over the block applies as for ``btf``.

What you must still check on the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every item of section What you must still check applies to the derivative too.
Its eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` are black boxes to its DRC and LVS. Check the
antennas of the chip nets at lane 3's pins and at ``drn_data[255:192]`` too, which ``btf`` leaves
constant low, with the antenna data of ``btf_4l.lef``.

Low-power implementation
------------------------

``btf-lp`` (release 1.4) is a second layout of revision A1's function that takes less power. It is
a drop-in for A1: the cell is ``btf``, its outline, pins, pin order, supply straps and register map
are A1's, ``REVISION`` reads 1, and every output is the same as A1's in every cycle. You place A1 or
``btf-lp`` in the same site. What differs is inside: seven more register groups of the sequencer and
the bus interface take the clock only when they load, the accumulators keep their two older sums
only for slots 0 to 2, the drain's inputs stay still during dwell, and the clock tree is built with
smaller buffers. Gislaved-BTF plan, section Low-power implementation,
describes it.

Views of the low-power implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-views`` writes every view of ``btf-lp`` from its ECO database into ``build/views_lp``, with
the file names of section Views. ``make lp-views-commit`` copies the LEF, the six Liberty models and
the manifest to ``views/lp/``. The LEF's pins equal A1's. The GDS, both netlists and the parasitics
are the implementation's own, so the chip's LVS and flat timing must read them.

.. list-table::
   :header-rows: 1

   * - Design
     - Committed views and manifest
     - Every view, rebuilt
   * - ``btf-lp`` (release 1.4)
     - ``views/lp/``
     - ``build/views_lp`` (``make lp-views``)

Timing of the low-power implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival of ``btf-lp`` lies within 0.10 ns of A1's for each clock at the slow and fast
corners, on sign-off's parasitics (run ``signoff-1.5.3``, own clock tree check on both parts of that
run).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Mean arrival, ``btf-lp``
     - Mean arrival, A1
     - Insertion (latest), ``btf-lp``
     - Skew, ``btf-lp``
   * - ``clk``, slow
     - 1.963 ns
     - 1.927 ns
     - 2.212 ns
     - 0.504 ns
   * - ``clk``, fast
     - 0.853 ns
     - 0.838 ns
     - 0.960 ns
     - 0.215 ns
   * - ``axi_aclk``, slow
     - 2.073 ns
     - 2.094 ns
     - 2.157 ns
     - 0.181 ns
   * - ``axi_aclk``, fast
     - 0.847 ns
     - 0.848 ns
     - 0.877 ns
     - 0.063 ns

The arrival at each port register is not A1's, though, and the input paths carry other buffers, so
many port figures of the timing models move. You must time a chip with ``btf-lp`` with its own models.
The table below lists every timing arc whose figure differs from A1's by more than 50 ps in any of the
six models, with the worst change of each model. It is written by ``make lp-liberty-diff`` from the
committed views.

.. include:: integration_lp_liberty.rst

Power of the low-power implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply straps are A1's. On the sustained workload ``btf-lp`` takes 47.83 mW at the typical
corner (A1 54.59 mW), and 82.33 mW over the dwell turns alone (A1 92.36 mW), of which the SRAMs take
36.20 mW (run ``signoff-1.5.3``). Its static IR drop is 0.071%, and the largest current of a TopMetal1 strap
with joins at most 200 um apart is 2.1% of its limit (run ``signoff-1.5.3``), so the join spacing of section Supply
connection and current holds. Budget the chip's supply for a sweep with the dwell figure.

Scan of the low-power implementation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight chains of ``btf-lp`` keep A1's ports and domains (chains 0 to 6 on ``clk``, chain 7 on
``axi_aclk``), but they are stitched anew from the implementation's own placement, so each chain
holds other flops in another order. The chip must generate its scan patterns again for ``btf-lp``;
A1's patterns do not apply.
