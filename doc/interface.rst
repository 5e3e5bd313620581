Gislaved-BTF interface
======================

This document gives everything that is seen at the block's ports and registers. The arithmetic,
the sweep sequence and the packet format are in the Gislaved-BTF specification. Cycle numbers are
``clk`` cycles unless a bus cycle is named. "Cycle n" of a port is the clock period that ends at the
rising edge where the block captures that port.

The document covers revision A0 (releases 1.0 to 1.1) and revision A1 (release 1.2). The ports and
their timing are the same on both. Revision A1 adds ``ERRORS`` bit 3 and the ``REVISION`` register,
and a rule that holds for one revision alone names it. The four-lane derivative ``btf_4l`` (release
1.3) has revision A1's ports, registers and timing at ``LANES`` = 4: ``adc_data`` and ``exc_data``
are 64 bits wide, lane 3 fills ``drn_data[255:192]``, a drain packet has 320 data beats, and ``ID``
reads 0x42544604.

Ports
-----

``LANES`` is 3, so the sample and excitation buses are 48 bits wide, and ``drn_data`` bits 255:192
are always zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.695 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_aclk``
     - in
     - 1
     -
     - bus clock, 17.39 ns, ``clk`` / 2 with aligned rising edges
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - bus reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk
     - a beat is on ``adc_data``
   * - ``adc_turn``
     - in
     - 1
     - clk
     - the beat is the first of a turn
   * - ``adc_data``
     - in
     - 16 x LANES
     - clk
     - lane ``l`` in bits ``16l+15:16l``
   * - ``exc_valid``
     - out
     - 1
     - clk
     - ``adc_valid`` delayed by 8 cycles
   * - ``exc_data``
     - out
     - 16 x LANES
     - clk
     - excitation, lane ``l`` in bits ``16l+15:16l``
   * - ``drn_valid``
     - out
     - 1
     - clk
     - a packet beat is on ``drn_data``
   * - ``drn_last``
     - out
     - 1
     - clk
     - last beat of a packet
   * - ``drn_data``
     - out
     - 256
     - clk
     - packet beat
   * - ``drn_ready``
     - in
     - 1
     - clk
     - the receiver takes the beat
   * - ``s_axi_*``
     - 
     - 
     - axi_aclk
     - AXI4-Lite slave, 8-bit address, 32-bit data, all five channels, ``awprot`` and ``arprot`` ignored
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, chain 7 axi_aclk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk, chain 7 axi_aclk
     - scan chain outputs

Every input is captured by a register and every output comes from one, so no path crosses the
block combinationally. Outputs are defined in every cycle: ``exc_data`` is zero while ``exc_valid``
is low, ``drn_data`` and ``drn_last`` are zero while ``drn_valid`` is low, ``s_axi_bresp`` is zero
while ``s_axi_bvalid`` is low, and ``s_axi_rdata`` and ``s_axi_rresp`` are zero while
``s_axi_rvalid`` is low. Every output is low while its domain is in reset.

Sample and excitation interface
-------------------------------

A beat is a cycle with ``adc_valid`` high. There is no back-pressure. ``adc_turn`` counts only in a
beat. The excitation for the beat in cycle ``n`` is on ``exc_data`` in cycle ``n + 8``, with
``exc_valid`` high, in every sequencer state. Outside the excited turns of a sweep ``exc_data`` is
zero while ``exc_valid`` still follows ``adc_valid``.

Drain link
----------

``drn_valid`` and ``drn_ready`` follow the usual valid/ready rule. A beat is accepted in a cycle
with both high. Once ``drn_valid`` is high it stays high, with ``drn_data`` and ``drn_last``
unchanged, until the beat is accepted. ``drn_ready`` may change in any cycle and may be high while
``drn_valid`` is low. With ``drn_ready`` held high the block sends one beat every cycle. The
packet format is in the specification.

Bus interface
-------------

The slave accepts one write and one read at a time, independently. A write is taken when both
``awvalid`` and ``wvalid`` are high: ``awready`` and ``wready`` rise together in the next bus cycle,
for one cycle, and ``bvalid`` rises in the cycle after that handshake. A read is taken likewise:
``arready`` rises for one cycle in the bus cycle after ``arvalid``, and ``rvalid`` rises in the
cycle after that handshake. A transfer takes place only at an edge with its valids and readies
high. Valids that fall while the readies are high, as a master's do in reset, make no transfer,
and the readies fall again at that edge. A new write is taken only after the previous response has been
accepted, and so is a new read. When its valids are already up, its handshake is on the second
bus edge after the edge that accepts that response. Responses are OKAY (``00``) or SLVERR (``10``). The address is a
byte address; bits 1:0 are ignored. Write strobes are honoured: a byte whose ``wstrb`` bit is low
keeps its old value, and the range checks apply to the merged value.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - bit 0 start, bit 1 abort (write 1; reads 0)
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 busy, bit 1 core in reset, bits 6:4 state
   * - 0x08
     - ``START_INC``
     - RW
     - 0
     - 31:0 phase increment of step 0 (``F0``)
   * - 0x0C
     - ``STEP_INC``
     - RW
     - 0
     - 31:0 signed increment added per step (``D``)
   * - 0x10
     - ``NUM_STEPS``
     - RW
     - 1
     - 12:0 number of steps, 1 to 4096
   * - 0x14
     - ``DWELL``
     - RW
     - 1
     - 8:0 dwell turns, 1 to 256
   * - 0x18
     - ``SETTLE``
     - RW
     - 0
     - 7:0 settle turns, 0 to 255
   * - 0x1C
     - ``AMPLITUDE``
     - RW
     - 0
     - 15:0 signed excitation amplitude ``A``
   * - 0x20
     - ``B0``
     - RW
     - 0x0004
     - 15:0 signed Q2.14
   * - 0x24
     - ``B1``
     - RW
     - 0x0008
     - 15:0 signed Q2.14
   * - 0x28
     - ``B2``
     - RW
     - 0x0004
     - 15:0 signed Q2.14
   * - 0x2C
     - ``A1``
     - RW
     - 0x83F8 (-31752)
     - 15:0 signed Q2.14
   * - 0x30
     - ``A2``
     - RW
     - 0x3C19 (15385)
     - 15:0 signed Q2.14
   * - 0x34
     - ``ERRORS``
     - R
     - 0
     - 2:0 sticky flags since start (short turn, long turn, drift saturation), 3 aborted on revision A1
   * - 0x38
     - ``STEP``
     - R
     - 0
     - 11:0 index of the step in progress
   * - 0x3C
     - ``ID``
     - R
     - 0x42544603
     - ``"BTF"`` and ``LANES`` in bits 7:0
   * - 0x40
     - ``REVISION``
     - R
     - 1
     - 31:0 revision number, revision A1 only (unmapped on revision A0)

Bits outside the listed fields read as zero. The range checks of ``NUM_STEPS``, ``DWELL`` and
``SETTLE`` apply to the whole merged 32-bit value, so a write with any higher bit set is refused.
Other registers ignore bits outside their fields. ``STATUS``, ``ERRORS`` and
``STEP`` show the core's state. ``STATUS`` state codes are 0 ``IDLE``, 1 ``ARMED``, 2 ``SETTLE``, 3
``DWELL`` and 4 ``DRAIN``. Busy is high from an accepted start until the sweep's last drain is done,
so a read after the start's response already shows busy. ``STEP`` and ``ERRORS`` keep the last
sweep's values until the core takes the next start, and then read 0. The core's view on the bus
lags the core by two bus cycles, the same as its in-reset state, so a core reset reads as in reset
no later than as idle. A read whose handshake edge is 6 or more cycles after the edge that
captures a marker or beat shows the state, ``STEP`` and flags 0, 1 and 3 that it set, or later
ones, and the drift-saturation flag from 11 cycles after it. A start and an abort in ``ARMED``
count likewise from their handshake edge, and the return to ``IDLE`` from 7 cycles after the edge
that accepts the final ``drn_last``. An earlier read shows the values from before. After a
bus reset alone, busy shows the core's own state, so a drain that is still running reads as
busy. While the core is in reset, ``STATUS`` reads
busy 0, core in reset 1 and state 0, and ``ERRORS`` and ``STEP`` read 0.

On revision A1, ``ERRORS`` bit 3 is the aborted flag of the specification (Error flags). It is
cleared at an accepted start and set when an abort takes effect, and it is read exactly like bits
2:0, through the same view with the same lag of two bus cycles. This holds after every reset. A bus
reset alone leaves the flag as the core holds it, so a read after it shows the flag of the last
sweep, or the outcome of the abort that the bus reset caused. Like bits 2:0, the flag reads 0 while
the core is in reset and after a core reset.

``REVISION`` reads 1 on revision A1 in every state of the core, in core reset too. On revision A0
offset 0x40 is unmapped, and you take the SLVERR that a read of it answers as revision 0.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Response and effect
   * - read or write of an unmapped offset (0x40 and above on revision A0, 0x44 and above on revision A1)
     - SLVERR; read data 0; no effect
   * - write to ``STATUS``, ``ERRORS``, ``STEP``, ``ID`` or ``REVISION``
     - SLVERR; no effect
   * - write of ``NUM_STEPS`` outside 1 to 4096, ``DWELL`` outside 1 to 256, ``SETTLE`` above 255
     - SLVERR; the register keeps its value
   * - write to ``CTRL`` with both start and abort
     - SLVERR; no effect
   * - start while busy, or while the bus sees the core in reset
     - SLVERR; no effect
   * - abort while idle, or while a drain alone is running
     - OKAY; no effect
   * - write to ``CTRL`` with ``wstrb[0]`` low
     - OKAY; no effect
   * - read of ``CTRL``
     - OKAY; data 0

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read of one register
     - A write takes effect at its handshake edge, and a read returns the value from before its own
       handshake edge. A read whose handshake is on the same bus edge as the write's returns the
       old value, and one on any later edge returns the new value.
   * - Start, and the next marker
     - The sweep begins at the first marker beat in a cycle that starts at least 8 cycles after the
       bus edge of the start write's handshake (``awready`` and ``wready`` high). A marker in the 8 cycles after that edge may or may not
       begin it.
   * - Configuration written during a sweep
     - The read-back shows the new value at once. The sweep keeps the configuration that the
       registers held when its start was taken, and the new values apply at the next start.
   * - Start while busy
     - SLVERR, the sweep in progress goes on.
   * - Abort in ``ARMED``
     - The sweep never begins, no packet, busy clears. On revision A1 the aborted flag is set. An
       abort whose handshake is on or before the edge that captures the marker that would begin
       the sweep is an abort in ``ARMED``.
   * - Abort in ``SETTLE`` or ``DWELL``
     - Takes effect at the first marker beat in a cycle that starts at least 8 cycles after the bus
       edge that takes it (a marker in the 8 cycles after that edge may or may not be the one). The step in dwell is discarded. An
       outstanding or running drain is completed through ``drn_last``. Busy clears after it. On
       revision A1 the aborted flag is set at that marker.
   * - Abort in ``DRAIN`` or ``IDLE``
     - No effect. An abort taken after the last hop marker is one in ``DRAIN``, and the aborted
       flag keeps its value.
   * - Drain back-pressure against the next step
     - The next step's first dwell turn waits, by whole turns, until the previous drain is done.
       Excitation goes on at the new step's frequency meanwhile.
   * - Drain done and a marker
     - A marker beat 8 or more cycles after the cycle that accepts ``drn_last`` sees the drain
       done. A marker in the same cycle or earlier does not. Between, either outcome is allowed.
   * - Marker beat on the first cycle after a reset ends
     - It is taken as a marker (see Resets).
   * - Short, long or unmarked turns
     - As the specification's table of malformed turns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
     - While it is asserted
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register: sequencer, drift state and active coefficients, pipelines, drain
     - no beat is taken, ``exc_valid``, ``exc_data``, ``drn_valid``, ``drn_last`` and ``drn_data`` are low, ``drn_ready`` is ignored
   * - ``axi_aresetn``
     - 8 ``axi_aclk`` cycles
     - every ``axi_aclk`` register: the register file and the bus channels
     - no transfer is taken, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low

Both lengths cover the two-flop synchronizer of the reset's own domain and the two-flop
synchronizer that passes the in-reset state to the other domain, with margin. A reset may start in
any cycle, including every cycle of a transfer between the clocks.

Each reset is sampled by its synchronizer, so it takes effect at the second rising edge of its
clock after the port goes low, and it ends likewise. The synchronized reset clears every register
of its domain asynchronously, so every output of the domain is low from the edge at which the
reset takes effect. Let edge ``k`` be the first edge of the clock at
which the port is sampled high. The first beat taken by the core is the one in the cycle that ends
at edge ``k + 2``. The slave first samples the valids at bus edge ``k + 2``, so the first
handshake is at bus edge ``k + 3``.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` alone
     - The core returns to ``IDLE`` with drift state and coefficients at their defaults. A packet in
       flight is cut; the receiver must drop a packet that ends without ``drn_last``. The bus still
       takes transfers, reads ``STATUS`` as described above, and refuses a start with SLVERR while it
       sees the core in reset. The register file keeps its values.
   * - ``axi_aresetn`` alone
     - The register file returns to its reset values. The core sees the bus in reset and treats it
       as an abort, with the abort's outcome, which on revision A1 includes the aborted flag. The
       core takes it as an abort whose handshake is on the bus edge after the one at which the bus
       reset takes effect. No start can reach the core from a bus in reset. A start taken before
       the bus reset takes effect reaches the core, and the bus reset then aborts it.
   * - both
     - Everything returns to its reset state.

A start taken by the bus within 4 bus cycles before the core's reset begins may be lost, and one
taken after the reset begins, before the bus sees it, is lost. Busy then clears once the bus sees
the core in reset.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are low. In scan shift both are high and both
clock ports run at 40 ns. ``scan_in[c]`` enters chain ``c`` and ``scan_out[c]`` leaves it; chains 0
to 6 are clocked by ``clk`` and chain 7 by ``axi_aclk``. ``scan_mode`` makes the resets follow their
ports directly.
