Gislaved-BTF specification
==========================

Gislaved-BTF measures the beam transfer function of every bunch in the ring. It drives the kicker
with a swept sine, demodulates each bunch's position samples against that sine, and accumulates I
and Q for every bunch over a programmed number of turns at each frequency step. Each finished step
leaves the block as one packet on the drain link. The block is a hard macro on IHP SG13G2, closed
at 115 MHz at the slow corner (1.08 V, 125 C) with 5% OCV, and holds six two-port 512x32 SRAMs,
two for each of its three lanes.

This document is the specification that the RTL, the reference model (``model/btf_model.py``) and
the testbench are written from. The ports and the register map are in the interface document
(Gislaved-BTF interface). The floorplan is derived in Gislaved-BTF floorplan.

Two revisions of the block exist. Revision A0 is the design of releases 1.0 to 1.1, and revision A1
(release 1.2) adds the aborted flag and the ``REVISION`` register. Every rule in this document holds
for both revisions unless it names one. The differences are listed under Revisions. The four-lane
derivative ``btf_4l`` (release 1.3) has revision A1's function at ``LANES`` = 4, with eight SRAMs,
and is described under Four-lane derivative.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BUCKETS``
     - 1280
     - buckets (bunches) in one turn
   * - ``LANES``
     - 3 (set by the first synthesis, see Size)
     - samples per beat, one per lane
   * - ``SLOTS``
     - ceil(1280 / LANES): 320 at 4 lanes, 427 at 3
     - beats in a well-formed turn, and SRAM words used per lane
   * - clk period
     - 8.695 ns
     - one beat per cycle at most, 427 beats a turn in about 491 cycles from the ring
   * - axi_aclk period
     - 17.39 ns
     - clk divided by 2 outside the block, rising edges aligned

Bunch ``b`` of a turn travels in lane ``b % LANES`` at slot ``b / LANES``. At 3 lanes the last slot
(426) carries bunches 1278 and 1279 in lanes 0 and 1. Lane 2's sample in that beat is neither summed
into the turn mean nor accumulated, and its drained I and Q are zero.

At 3 lanes the block takes 3 x 115 = 345 M samples/s against the 300 M that the ring delivers
(1280 x 300 MHz / 1280). At 4 lanes it takes 460 M samples/s.

Data flow
---------

A beat is one cycle with ``adc_valid`` high. It carries one 16-bit sample per lane. ``adc_turn`` is
high on the first beat of a turn (the marker beat) and is ignored while ``adc_valid`` is low. Beats
can arrive on any cycle, back to back at most, with no back-pressure.

Each beat takes two paths:

1. The excitation path turns the beat's phase into ``exc_data`` eight cycles later, whatever the
   sample is.
2. The measurement path passes the sample through a fixed delay line, subtracts the drift estimate,
   multiplies by cosine and sine, and adds the rounded products into the bunch's I and Q words.

The sweep sequencer tags every beat when it is captured with its accumulate mode (none, write or
add), its excitation enable, its step and whether its marker ends a step. Everything further down
the pipeline follows the tags, never the sequencer's present state. Beats still in flight at a
frequency hop are therefore written in full, and a settle turn's last beats are never taken for
dwell data.

Turns and slots
~~~~~~~~~~~~~~~

The slot counter is 0 on a marker beat and counts up by one on every later beat, stopping at
``SLOTS``. A beat whose slot is ``SLOTS`` (the turn is too long) is not summed and not accumulated.
After a core reset the counter stands at ``SLOTS``, so nothing is used until the first marker.

A turn runs from one marker beat to the beat before the next marker. It is well formed when it has
exactly ``SLOTS`` beats. Malformed turns are handled as follows.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Short turn (a marker after fewer than ``SLOTS`` beats)
     - The turn ends at the marker. Slots that did not arrive are not written in that turn, and
       every slot that did is accumulated exactly, however short the turn. In a sweep the
       short-turn flag is set. In the first dwell turn of a step, the words of the missing
       slots keep old contents, so that step's drained values for those slots are undefined.
   * - Very short turn (fewer than 16 beats)
     - As a short turn, and its sum is discarded: the drift recursion is not updated and the
       drift estimate keeps its value.
   * - Long turn or missing marker (more than ``SLOTS`` beats)
     - Beats past slot ``SLOTS - 1`` are neither summed nor accumulated. In a sweep the long-turn
       flag is set on the first such beat. A missing marker merges two turns into one long turn,
       and the sequencer counts one turn fewer.

Every beat gets its excitation, whatever its slot.

Arithmetic
----------

All values are two's complement. ``>>`` is an arithmetic shift (floor). ``sat16`` clamps to
[-32768, 32767] and ``sat24`` to [-2^23, 2^23 - 1]. Every result below is bit-exact, and the
reference model computes the same integers.

Drift compensator
~~~~~~~~~~~~~~~~~

The compensator is the second-order low-pass recursion of the reference paper "FPGA-based
Implementation of IIR Filter for Real-Time Noise Reduction in Signal", section 2 (equations (12) to
(19)), run once per turn on the turn's mean sample.

The mean of turn ``n`` is ``x(n) = (S(n) + 640) / 1280`` rounded down, where ``S(n)`` is the sum of
the raw samples that turn ``n`` contributes (slots below ``SLOTS``, without lane 2 of the last slot
at 3 lanes). A well-formed turn has exactly 1280 samples, and ``x(n)`` then lies in [-32768, 32767].
A short turn is still divided by 1280.

The recursion state ``Y`` has 8 fractional bits (Q16.8, 24 bits). With coefficients ``b0 b1 b2 a1
a2`` in signed Q2.14:

.. code-block:: text

   acc(n) = 256 * (b0 * x(n) + b1 * x(n-1) + b2 * x(n-2)) - a1 * Y(n-1) - a2 * Y(n-2)
   Y(n)   = sat24((acc(n) + 2^13) >> 14)
   y(n)   = sat16((Y(n) + 128) >> 8)

``a1`` and ``a2`` are the denominator coefficients of ``1 + a1 z^-1 + a2 z^-2``, so the default
``a1`` is negative. The defaults come from equation (14) of the paper, rounded to Q2.14:

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Equation (14)
     - Q2.14 value
   * - ``b0``
     - 0.0002396
     - 4
   * - ``b1``
     - 0.0004793
     - 8
   * - ``b2``
     - 0.0002396
     - 4
   * - ``a1``
     - -1.938
     - -31752
   * - ``a2``
     - 0.939
     - 15385

Note that the rounded set has a DC gain of 16/17 (0.94) instead of 1. The poles stay inside the
unit circle (radius 0.969). The state saturates, so a badly chosen set cannot wrap. When ``Y(n)`` is
clamped during a sweep, the drift-saturation flag is set.

Every sample of turn ``n + 1``, from its marker beat to the beat before the next marker, is
compensated as ``s' = sat16(s - y(n))``. The mean uses raw samples, never compensated ones.

After a core reset ``x``, ``Y`` and ``y`` are zero and the active coefficients are the defaults. The
first marker only opens the first sum. Every later marker closes a turn and updates the recursion,
unless that turn was very short.

Coefficients change only as one set. The set written on the bus is copied at start and becomes
active at the sweep's first marker ``M0``. The update at ``M0`` still uses the old set for all
five coefficients, and the update at the next marker uses the new set for all five, with the state
unchanged. The set stays active after the sweep until the next sweep's ``M0`` or a core reset. The switch therefore never mixes old and new terms, whatever cycle of a turn the start
arrived in. An abort before ``M0`` discards the copied set.

Phase generator
~~~~~~~~~~~~~~~

A 32-bit base phase ``B`` and the step's increment ``f`` per bucket, both modulo 2^32. Lane ``l``
of a beat uses phase ``B + l * f``. After the beat, ``B`` advances by ``f`` for every bucket that
the beat carries: ``LANES * f``, except ``2 * f`` on slot 426 at 3 lanes. A beat past slot
``SLOTS - 1`` advances ``B`` by ``LANES * f``. A well-formed turn
therefore advances the phase by exactly ``1280 * f`` at both sizes, and bunch ``b`` of turn ``t`` of
a step sees ``B0 + (1280 * t + b) * f``.

``B`` is zero on the marker beat ``M0`` that begins a sweep. At a frequency hop the new step's
increment applies from the hop's marker beat on, and ``B`` carries on, so the phase is continuous.
Outside a sweep ``B`` and ``f`` are zero.

Sine and cosine come from a 64-entry quarter-wave table ``T[i] = round(32767 * sin(pi * i / 128))``,
``i = 0..63``, with ``T[64] = 32767`` implied. For a phase ``p``:

.. code-block:: text

   q = p[31:30]                      quadrant
   u = p[29:0], inverted bitwise when q is 1 or 3
   i = u[29:24]   r = u[23:8]        index and 16-bit fraction
   v = T[i] + (((T[i+1] - T[i]) * r + 2^15) >> 16)
   sin(p) = v when q is 0 or 1, -v when q is 2 or 3
   cos(p) = sin(p + 2^30)

Both values are Q1.15 in [-32767, 32767]. Table steps are at most 804, so the interpolation product
has at most 26 bits.

Excitation scaler
~~~~~~~~~~~~~~~~~

For lane ``l``, ``exc = sat16((A * sin(B + l * f) + 2^14) >> 15)``, with ``A`` the signed 16-bit
amplitude copied at start. The excitation is zero for beats that the sequencer does not excite,
and ``exc_data`` is zero in every cycle with ``exc_valid`` low.

The latency is counted at the ports. The excitation for the beat on ``adc_`` in cycle ``n`` is on
``exc_`` in cycle ``n + 8``, exactly, in every state of the sequencer and after either reset. The
beat is captured at the end of cycle ``n``, and the output register is loaded by the seventh edge
after that one. ``exc_valid`` repeats ``adc_valid`` with the same delay.

Demodulator and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For the compensated sample ``s'`` of a lane and that beat's cosine and sine:

.. code-block:: text

   pI = (s' * cos + 2^7) >> 8        24 bits, rounded half up
   pQ = (s' * sin + 2^7) >> 8
   write mode:  I[slot] = pI         Q[slot] = pQ          (sign-extended to 32 bits)
   add mode:    I[slot] = I[slot] + pI,  Q[slot] = Q[slot] + pQ   (32 bits)

The largest product magnitude is 32768 x 32767, which rounds to 4,194,176. After 256 turns the sum
is at most 1,073,709,056 in magnitude, inside the 32-bit range, so the accumulator never wraps.
This is why dwell is capped at 256 turns.

Sweep sequencing
----------------

A sweep has ``N`` steps (1 to 4096). Step ``k`` uses ``f(k) = F0 + k * D`` modulo 2^32, where
``F0`` is the start increment and ``D`` the signed step. Each step has ``settle`` turns (0 to 255)
and then ``dwell`` turns (1 to 256). Every turn boundary is a marker beat, and the sequencer decides
everything at marker beats.

.. list-table::
   :header-rows: 1

   * - State
     - Entered at
     - Excitation
     - Accumulation
   * - ``IDLE``
     - reset, end of the final drain
     - off
     - none
   * - ``ARMED``
     - start seen by the core
     - off
     - none
   * - ``SETTLE``
     - ``M0``, or the hop marker of the previous step
     - on, at the step's ``f``
     - none
   * - ``DWELL``
     - the dwell start marker
     - on
     - write in the first turn, add in the rest
   * - ``DRAIN``
     - the last step's hop marker, or an abort
     - off
     - none

The turns of a sweep run as follows:

1. ``M0``, the first marker after the start is seen, begins step 0. ``B`` is zero on it.
2. A step's first dwell turn begins at the first marker at which at least ``settle`` turns of the
   step have passed and no earlier step's drain is outstanding. Step 0 with ``settle`` 0 therefore
   dwells from ``M0``.
3. The marker after the step's last dwell turn is its hop marker. The step's drain becomes
   outstanding at that marker, before the dwell decision for the next step is made. With ``settle``
   0 the hop marker therefore never begins the next dwell. The next step's first dwell turn waits
   at least one turn, until its drain is done. A slow drain stretches the settle time by whole
   turns.
4. At the hop marker of step ``k < N - 1``, step ``k + 1`` begins in ``SETTLE`` with ``f(k + 1)``.
   The marker beat and the turn after it are excited at the new frequency.
5. At the hop marker of the last step the sequencer enters ``DRAIN``. The hop beat and all later
   beats are not excited. The block is idle once that drain is done.

A drain is done for a marker when ``drn_last`` was accepted at least 8 cycles before the marker
beat is on ``adc_``. It is not done when ``drn_last`` is accepted in the marker's cycle or later.
In the 7 cycles between, either outcome is allowed.

Abort
~~~~~

An abort takes effect at the first marker that the core sees after it (the window is given in the
interface document). At that marker excitation and accumulation stop, the step that is in dwell is
discarded without a packet (also when the marker would have ended its last dwell turn), and the
sequencer enters ``DRAIN``. A drain that is outstanding or in progress is sent in full through
``drn_last``. The block reports busy until then. An abort in ``ARMED`` returns to ``IDLE`` at once
and sends nothing. An abort in ``IDLE`` or ``DRAIN`` does nothing. An abort that reaches the core
too late for the last hop marker, including one in that marker's own cycle, is an abort in
``DRAIN``.

Error flags
~~~~~~~~~~~

The sticky flags are cleared at every accepted start and by a core reset. Flags 0 to 2 are set by
events from ``M0`` up to and including the marker that ends the sweep (the last hop or the abort
marker). Flag 3 exists on revision A1 alone, and its bit reads 0 on revision A0.

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - short turn
     - a marker that closes a turn of fewer than ``SLOTS`` beats, when that turn began at ``M0`` or later
   * - 1
     - long turn
     - the first beat past slot ``SLOTS - 1`` of a turn that began at ``M0`` or later
   * - 2
     - drift saturation
     - an update of the recursion at a marker after ``M0`` whose ``Y`` was clamped
   * - 3
     - aborted (revision A1)
     - an abort that takes effect: in ``ARMED`` at once, in ``SETTLE`` or ``DWELL`` at the abort marker

The aborted flag is set whatever raised the abort, a ``CTRL`` abort or a bus reset that the core
takes as one. An abort with no effect (in ``IDLE`` or ``DRAIN``) leaves the flag as it stands, set
or clear.

A packet's header carries flags 0 to 2 as they stand after the events of its step's hop marker,
including that marker's own update of the recursion. The aborted flag never goes into the header,
so the drain packet is the same on both revisions.

Drain packet
------------

A finished step leaves as one packet: a header beat and then ``SLOTS`` data beats. ``drn_last`` is
high on the last data beat. Data beat ``k`` carries slot ``k`` of every lane:

.. list-table::
   :header-rows: 1

   * - Bits
     - Header beat
     - Data beat ``k``
   * - ``64l+31 : 64l``
     - see below
     - ``I[k]`` of lane ``l``
   * - ``64l+63 : 64l+32``
     - see below
     - ``Q[k]`` of lane ``l``

Lanes at or above ``LANES`` are zero, and so is lane 2 of slot 426 at 3 lanes.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:0
     - the step's phase increment ``f(k)``
   * - 47:32
     - step index ``k`` (0 to 4095)
   * - 63:48
     - dwell turns (1 to 256)
   * - 79:64
     - ``SLOTS``
   * - 87:80
     - ``LANES``
   * - 95:88
     - error flags (bits 88 to 90, as above)
   * - 255:96
     - zero

The drain reads the step out of port A of every SRAM during the settle turns after the hop. It
starts no earlier than the cycle after the last write of the step's final dwell turn, and presents
the header within 32 cycles of the hop marker beat. It then sends one beat in every cycle in which
``drn_ready`` is high. With ``drn_ready`` held high, ``drn_last`` is accepted within ``SLOTS + 40``
cycles of the hop marker, which is less than one turn at both sizes.

Pipeline
--------

Stages are counted in clk edges from the input register (stage 1), which captures a beat at the end
of its cycle on ``adc_``. ``DRIFT_DELAY`` is 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Excitation path
     - Measurement path
   * - 1
     - input register, slot counter
     - input register
   * - 2
     - tags from the sequencer, base phase of the beat
     - beat sum of the lanes, delay line
   * - 3
     - lane phase ``B + l * f``
     - mean ``x(n)`` of the closed turn sum, delay line
   * - 4
     - quadrant fold, table read, fraction
     - ``b0 * x(n)``, delay line
   * - 5
     - interpolation product
     - sum with the past-state terms, delay line
   * - 6
     - sine and cosine
     - ``Y(n)`` and ``y(n)``, rounded and clamped, delay line
   * - 7
     - amplitude times sine, two partial products
     - subtraction; lane stage P0: compensated sample, cosine, sine and tags
   * - 8
     - rounded excitation into ``exc_data``
     - P1 in each lane

The delay line carries each beat's samples and tags for ``DRIFT_DELAY`` stages. ``y(n)`` is ready
when the marker beat of turn ``n + 1`` leaves the delay line, because only ``b0 * x(n)`` follows the
closing of the sum. The four past-state terms are formed through the same multiplier during the
turn, starting right after the update, so a turn of 16 beats or more always leaves them time. The
subtractor switches to ``y(n)`` on the delayed marker, not when the recursion finishes.

Each lane then runs five stages from P0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Lane
   * - P1
     - partial products of the sample with the two bytes of the carrier; port A read address
   * - P2
     - rounded 24-bit product; the SRAM reads
   * - P3
     - ``product`` and ``rd_data`` (``A_DOUT`` captured with no logic in front)
   * - P4
     - ``wr_data``, the sum or the product alone, with the write address
   * - P5
     - the SRAM writes on port B

The drain starts when the hop marker's tag passes P4 of lane 0, so every write of the step is done.
It presents the header 5 cycles later and issues one read per cycle. Because ``drn_ready`` is
registered before it stalls the reads, and a read takes three cycles to reach ``rd_data``, five
words can be in flight when the receiver stops. The output register, a three-entry skid buffer and
the lanes' ``rd_data`` hold them, so the drain keeps one beat per cycle.

The read-add-write around each SRAM pair is:

1. the read address of the slot is registered and read on port A;
2. ``A_DOUT`` is captured in a register placed within 30 um of the pins, because the SRAM's
   clock-to-output is 6.6 ns at the slow corner and no logic can follow it in that cycle;
3. the product is added (or passed in write mode) into the write register;
4. the word is written on port B.

A slot normally comes back one turn later. In turns of 1 to 3 beats it can come back 1 to 3
cycles later, before its last sum has landed in the SRAM. A read 1 or 2 cycles after the earlier
beat returns the older word. A beat's read is dropped whenever port B writes the same word in the
cycle of that read (3 cycles after the earlier beat), so port A and port B never address one word
in one cycle, whatever sum is then used. The accumulator therefore keeps the last three sums written, with their slots (the one on
port B and the two before it, shifted on every write), and step 3 adds to the newest of them whose
slot matches, or to ``rd_data`` when none does. A kept sum that has already landed equals its SRAM
word, so the three need no valid flag. The slot compares are made in that cycle against registers,
and the kept sums shift on the write stage's own clock gate, so the SRAM write enable, whose net is
held for the wrapper's hold delay cells, gains no load. Every slot that arrives is summed exactly, however close its beats.

The drain shares port A with the accumulator read. The two never overlap because a dwell turn
never runs while a drain is outstanding.

Clock gates (``btf_clock_gate``) switch off the demodulator, accumulator and drain registers outside
dwell and drain, and the drift recursion registers between turns. Their enables follow the tags.

The low-power implementation (section Low-power implementation) gates seven more register groups in the
same way, each on the edges on which it loads: the sequencer's configuration copy (an accepted start), its
next and present phase increment (a start or a frequency switch, and ``IDLE`` or ``DRAIN`` for the
present one), its header and step count (a start or a hop), and the bus interface's register file (a
write that is taken), write capture (the write handshake) and read data (the read handshake, and the
cycle in which the data is taken). Its drain passes the lanes' read data into its data word only while a
drain read is valid. No register without a reset is gated, and nothing at the ports changes.

Size
----

The first synthesis set ``LANES`` (runs ``synth-4l`` and ``synth-3l`` of the run records).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 3 lanes
     - Cells at 4 lanes
   * - lanes (demodulators, accumulators, SRAM wrappers)
     - 13,633
     - 18,167
   * - phase generators
     - 8,926
     - 11,908
   * - excitation scalers
     - 5,541
     - 7,388
   * - drift compensator and delay line
     - 6,685
     - 6,996
   * - drain engine
     - 2,634
     - 3,275
   * - sequencer, bus interface, input registers, glue
     - 4,034
     - 3,817
   * - total
     - 41,453
     - 51,551

The requirements estimate about 31,000 cells, for four lanes. Synthesis gave 51,551 cells at four
lanes and 41,453 at three (runs ``synth-4l`` and ``synth-3l``), so ``LANES`` is 3, with six SRAMs
and 345 M samples/s, and 41,453 cells is the corrected planned size. The cause of the difference
is the arithmetic: IHP SG13G2 has no full-adder cell, so every multiplier and adder bit costs
several cells. Later counts of the three-lane block:

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
     - Source
   * - corrected plan, three lanes
     - 41,453
     - run ``synth-3l``
   * - RTL freeze (1ddd71f), sign-off's ``synth_cells``
     - 45,678
     - run ``release-1.0``
   * - after placement, with repair buffers, port buffers and scan cells
     - 49,924 standard cells
     - ``3_place.odb`` of run ``release-1.0.1`` (placement unchanged since ``release-1.0``)
   * - final database, fill cells left out
     - 51,855 standard cells
     - run ``release-1.0``

Every count stays below the cell ceiling of the limits (62,000).

Memories
--------

Each lane keeps I and Q in two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um), instances
``u_lane[l].u_core.u_sram_i`` and ``u_sram_q``, behind the ``btf_sram_2p`` wrapper. Port A reads,
port B writes, ``A_DLY`` and ``B_DLY`` are tied high, the BIST port is tied off and the bit masks are
all ones. Words 0 to ``SLOTS - 1`` are used.

Port A and port B of one SRAM must never address the same word in the same cycle, in any phase:
settle, dwell including the first turn of a step, drain, and the turns after an abort. The macro's
read data is undefined in such a cycle.

Hold at the SRAM inputs is about 1.04 ns on data and 0.94 ns on the address at the slow corner, and
a register launches in about 0.35 ns. The wrapper therefore puts two delay cells
(``sg13g2_dlygate4sd3_1`` and ``sg13g2_dlygate4sd2_1``) on every registered data and address input of
both ports and one on each enable, 104 cells for each SRAM and 624 for the six.

Clocks and resets
-----------------

``clk`` and ``axi_aclk`` come from the chip's clock generator. ``axi_aclk`` is ``clk`` divided by 2
with rising edges aligned, so every transfer between the domains is synchronous and timed by STA
at one core period, and data needs no synchronizer. The chip must deliver the two clocks to the
macro's ports within 0.20 ns of each other. The constraints add that figure to the setup and hold
uncertainty of every path between the two clocks.

Each reset is asynchronous at its port and passes a two-flop synchronizer (``btf_reset_sync``) in
its own domain, so every register takes its reset on its own clock edge. Each domain's in-reset
state reaches the other domain through a two-flop synchronizer. ``scan_mode`` bypasses the reset
synchronizers. The lengths and what each reset does are in the interface document.

Revisions
---------

Revision A1 is made from revision A0's routed block with the spare cells and metal alone. Its
function differs from A0 only in the bus view:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A0
     - Revision A1
   * - ``ERRORS`` bit 3
     - reads 0
     - the aborted flag (see Error flags)
   * - Offset 0x40
     - unmapped, a read answers SLVERR
     - ``REVISION``, read-only, reads 1
   * - First unmapped offset
     - 0x40
     - 0x44

Software reads ``REVISION`` and takes a SLVERR answer as revision 0. The reference model and the
testbench take the revision as a parameter (0 for A0, the default, and 1 for A1), and each revision
is verified on its own RTL with its own vectors.

Four-lane derivative
--------------------

The four-lane derivative ``btf_4l`` is a second hard macro from the same RTL, for a chip that wants
more margin than 345 M samples/s. Its top module (``4l/rtl/btf_4l.sv``) instantiates ``btf`` as
``u_btf`` with ``LANES = 4`` and adds nothing else, on revision A1's RTL, so ``ID`` reads ``LANES`` =
4 and ``REVISION`` reads 1. The ports, clocks, resets, modes and register map are those of ``btf``,
with these differences:

.. list-table::
   :header-rows: 1

   * - Item
     - ``btf`` (three lanes)
     - ``btf_4l``
   * - ``adc_data``, ``exc_data``
     - 48 bits
     - 64 bits
   * - ``SLOTS``, beats in a turn
     - 427, the last one partial
     - 320, none partial
   * - lane ``l``'s phase
     - ``base + l * f`` up to ``2 * f``
     - ``base + l * f`` up to ``3 * f``
   * - samples summed in a beat by the drift compensator
     - 3 (2 in the last beat)
     - 4
   * - ``drn_data[255:192]``
     - tied low
     - lane 3's I and Q
   * - SRAMs
     - 6
     - 8
   * - sustained rate
     - 345 M samples/s
     - 460 M samples/s

At 4 lanes every beat advances the base phase by ``4 * f``, so a turn advances it by ``1280 * f`` as
at 3 lanes, and every bunch sees the same phase in both parts. A drained step has a header beat and
320 data beats, which fit within one turn of 491 cycles.

The planned size at four lanes was about 57,000 cells with the RTL as released. Synthesis gave
56,616 (run ``synth-4l-a1``), under the ceiling of 62,000. The derivative's RTL needs no change of
its own at four lanes, since its placed timing met the period with 0.26 ns to spare (run
``place-4l``), and it is frozen at that run's commit with its outline (2,475.84 x 1,557.36 um, see
Gislaved-BTF floorplan, section Four-lane derivative).

Scan
----

Full scan with muxed scan flops (``sg13g2_sdfrbpq_1``) in 8 chains stitched by placement: chains
0 to 6 in the ``clk`` domain and chain 7 in the ``axi_aclk`` domain, so no chain crosses clocks. Clock
gates pass the clock while ``scan_en`` is high. No chain ends on a synchronizer's first stage. The
scan ports stand in the RTL, with ``scan_out`` tied low until scan insertion. In the four-lane
derivative chains 0 to 6 hold about 725 flops each and chain 7 about 330, since the bus domain does
not grow with ``LANES``.

Low-power implementation
------------------------

The low-power implementation ``btf-lp`` is a second layout of revision A1's function with less power in
the sustained workload. Its top module is ``btf``, its ports, pins, pin order, outline, clocks, resets,
modes and register map are A1's, and ``ID`` and ``REVISION`` read as on A1, so the chip places either in
the same site and software sees no difference. Its RTL is A1's with the clock gates and the drain's read
data gating described in section Pipeline, and its outputs are the same as A1's in every cycle. Its
mean clock arrival stays within 0.10 ns of A1's at the slow and fast corners, so the chip's clock tree
and port timing serve both. Its scan chains are stitched anew from its own placement, so the chip
generates its scan patterns again for it.

