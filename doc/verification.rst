Gislaved-BTF verification
=========================

The testbench ``tb/btf_tb.sv`` drives the block at ``LANES`` = 3 from vectors that the reference
model writes, and compares every output port with the model in every cycle. The model
(``model/btf_model.py``) follows the Gislaved-BTF specification and the Gislaved-BTF interface, and
``model/btf_cases.py`` turns its runs into the vectors in ``tests/cases/``. Where the documents leave
a window open (a marker close to a start or an abort, a drain that ends close to a marker), the
generator moves the stimulus out of the window, so every expected value is exact.

The same bench and model serve revision A1 of the block (release 1.2), which adds the aborted flag
in ``ERRORS`` bit 3 and the ``REVISION`` register (Gislaved-BTF specification, Revisions). Revision
A0 is described first, and the differences of revision A1 are given in their own section.

Running the bench
-----------------

You build and run every entry of the bench with ``make -f tb/tb.mk bench``. Set ``TB_BUILD`` to
build elsewhere and ``TB_THREADS`` to limit Verilator's threads. Each run prints its progress, its
mismatches, ``FIGURE exc_latency_cycles`` and, for the workload, ``FIGURE msps``, and ends with
``BENCH PASS`` or ``BENCH FAIL``. The bench stops after 30 mismatches, and a watchdog ends a run that
does not finish.

After a change to the model or the generator, write the vectors again with
``python3 model/btf_cases.py tests/cases`` (or ``make -f tb/tb.mk cases``). The generator is
deterministic, so the files change only where the stimulus or the expected values change. Run the
model tests with ``python3 -m pytest tests/test_model.py``.

The bench has no parameter override of ``dut``. It is built for 3 lanes (``adc_data`` and
``exc_data`` 48 bits, 427 slots). A port of another width is only extended or cut at the
connection, so the bench checks the size through the block itself. Every run reads ``ID`` right
after the power-up reset, and an ``ID`` read or a packet header that gives another ``LANES`` or
``SLOTS`` stops the run at once with a message naming both sizes. The vectors carry the size they
were written for, and the bench refuses vectors of another size. With the define ``BTF_4L`` the same
bench is built for the four-lane derivative instead (see Four-lane derivative).

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
   * - ``exc_valid``, ``exc_data``
     - Exact in every cycle. The excitation of a beat appears exactly 8 cycles later, and the
       latency is measured from port to port in every run.
   * - ``drn_valid``, ``drn_last``, ``drn_data``
     - Every packet bit-exact, except data words that the specification leaves undefined after a
       short first dwell turn. The header within 32 cycles of its hop marker, ``drn_last`` inside
       the window that the model gives, one beat in every cycle with ``drn_ready`` high, and
       ``drn_last`` within ``SLOTS`` + 40 cycles of the hop while ``drn_ready`` is held high. The beat
       stays unchanged until it is accepted, and data and last are zero while valid is low.
   * - ``s_axi_*``
     - The cycle of every ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``, each
       response code, and the read data. Response fields are checked to be zero while their valid
       is low.
   * - All outputs during reset
     - Low from the edge at which the synchronized reset takes effect, the second rising edge of
       the domain's clock after the port is sampled low. Only the cycle before that edge is left
       unchecked.

A write lands at its handshake edge, and a read returns the value from before its own handshake
edge, so every read of a register written nearby has one expected value.

SRAM model
----------

The bench and every sign-off simulation take the SRAMs from the project's own model
``tb/btf_sram_model.sv`` instead of the kit's ideal model. When port B writes the word that port A
reads at the same edge, the kit's model returns the word as it was before the write, while the
macro gives undefined data. A fault that reads and writes one word in one cycle would therefore
pass. The own model has the kit model's module name and pins and behaves like it otherwise: the BIST
pins take over while ``A_BIST_EN`` or ``B_BIST_EN`` is high, the bit masks select the bits written,
and a port that writes and reads at one edge returns the written word.

A collision is a rising edge of both ports at the same time on the same word, with at least one
port writing. The model then makes the reading port's data unknown (for two writes, the word
itself), counts the collision in the package ``btf_sram_check`` and prints a line such as::

   sram_collision_tb.u_macro: ERROR collision at 35.000 ns on word 426, port A reads, port B writes

The bench compares the count at every falling edge of ``clk`` and reports each increase as a
mismatch, so the run ends in ``BENCH FAIL``. Verilator has two states and turns the unknown word
into zero or a random value, so the count fails the run and the data may not. In Icarus the word
reads as X.

The count starts when the first core reset is released. The bench clears
``btf_sram_check::enabled`` at time 0 for this, because gate-level and mutant runs start from random
or all-ones registers, which can drive both ports before the reset acts. The package's default is
enabled, and another bench is therefore checked from time 0. Only edges at the same time count as
one cycle. This covers the block because both ports of every SRAM take ``clk``, on one net in the
netlists as well. Because the bench reads the package, it no longer builds with the kit's model.

.. list-table::
   :header-rows: 1

   * - Runs
     - Where the model is named
   * - ``make bench``
     - ``TB_KIT_MODELS`` in ``tb/tb.mk``, read before the bench
   * - sign-off ``bench``, ``coverage``, ``mutants``
     - ``model`` of the ``[[macro]]`` table in ``signoff/btf.toml``
   * - sign-off ``gatesim``, synthesized and final netlist
     - the same entry, which reaches the flattened instances such as
       ``\u_lane[1].u_core.u_sram_i.u_macro``
   * - sign-off ``power`` (its activity run)
     - the same entry

``make check-bad-inputs`` builds ``tests/cases/checks/sram_collision_tb.sv`` on the model. It writes
word 426 on port B, reads it back on port A and then does both in one cycle, and it must end in
``sram_collision: FAIL``.

Runs
----

The cycle counts are ``clk`` cycles. The wall time of each run is below 0.6 s on one thread, and
the eleven runs take about 2 s together after a build of about 8 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Stimulus
   * - ``workload``
     - 8,139
     - A 4-step sweep (settle 1, dwell 2) on turns of 427 beats back to back, with increments whose
       low 16 bits are odd and change from step to step. Prints ``FIGURE msps``, about 344.
   * - ``ring``
     - 9,846
     - Turns at the ring rate (427 beats in 491 cycles, spaced at random). Sweeps with settle 0 and
       settle 1 at dwell 1, with ``drn_ready`` held low across hop markers, so the next dwell waits
       whole turns.
   * - ``dwell256``
     - 111,473
     - Dwell 256 with -32768 on every 128th bunch at cosine 32767, so the accumulator reaches its
       bound of -1,073,709,056.
   * - ``drain``
     - 32,923
     - The drain rate with ``drn_ready`` high, drains held for turns and then released at random,
       and a 3-step sweep at dwell 11 and amplitude -32768. In that sweep ``drn_ready`` is high for
       20 cycles and low for 1 to 10 cycles in turn, and the increments are odd multiples of 2^23.
   * - ``abort``
     - 15,247
     - Aborts in ``IDLE``, ``ARMED``, ``SETTLE`` and ``DWELL``, at the marker that would end the
       last dwell turn, with a drain held mid-packet and in ``DRAIN``. Starts while busy.
   * - ``coeff``
     - 16,229
     - Coefficient sets switched at ``M0`` from starts early and late in a turn, with a flat and a
       moving mean, and an integrator set driven to the positive and then the negative limit.
   * - ``malformed``
     - 22,396
     - Short, very short and long turns and a missing marker, outside a sweep, in settle and in
       dwell. The error flags in the headers and in ``ERRORS``. Dwell in 12 back-to-back turns of
       1, 2 and 3 beats, and one such turn between two well-formed dwell turns, with every beat
       back to back, so that a slot is read again before its sum has been written. Dwell in 12
       turns of 2 beats over 3 lines, 3 over 4 and 2 over 4, the beats after the marker placed at
       random, so that a slot comes back 3 or 4 cycles later and an idle cycle often falls between
       the last write of one turn and the first of the next.
   * - ``bus``
     - 5,647
     - Reset values, field masks and range checks of every register, write strobes, read-only and
       unmapped offsets, every ``CTRL`` case, handshake orders and response delays, reads taken 0
       to 3 bus edges after a write, and configuration written during a sweep.
   * - ``reset_core``
     - 20,538
     - A core reset mid-packet, a marker in the first cycle after the reset, a core reset in each
       cycle around a start write and a ``STATUS`` read, and resets in random states.
   * - ``reset_bus``
     - 28,780
     - A bus reset while a drain is held, in each cycle around a start write and a ``STATUS`` read,
       and in random states. A bus reset in the ready cycle of a start, so that the master drops
       its valids before the handshake edge, alone and with a marker in each of the 12 cycles
       after. No sweep may begin, and ``ERRORS`` must keep the short-turn flag of the sweep before.
   * - ``reset_both``
     - 14,756
     - Both resets together and 6 cycles apart in either order, each followed by a clean sweep.

The ``drain`` run also reaches an arithmetic corner that random data hits only rarely. With an
increment that is an odd multiple of 2^23, every odd bunch has a phase fraction of exactly one half,
so the interpolation product sits on its rounding tie whenever the table step is odd. The run puts
about 900 beats per lane on that tie with a negative sine and as many with a negative cosine.
The amplitude of -32768 makes every change of 1 in the sine visible in ``exc_data``, and a change
of 1 in the cosine changes the drained I of any sample larger than 255.

Model tests
-----------

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - Table and arithmetic
     - Table steps of 804 at most, sine odd and bounded, excitation at the amplitude limits.
   * - Phase at both sizes
     - One turn advances the phase by exactly 1280 f at 3 and at 4 lanes, and every bunch sees the
       same phase at both sizes (review finding DR2).
   * - Lane 2 of the last slot
     - Drained as zero at 3 lanes, with 427 slots and 3 lanes in the header.
   * - Accumulator bound
     - The dwell-256 sum of the most negative sample, and that the ``dwell256`` run reaches it.
   * - Drift recursion
     - Against a floating-point filter, the DC gain of 16/17, the mean's rounding and saturation.
   * - Coefficient switch
     - The mean stays exact across a switch at ``M0``, and a mixed set would show.
   * - Sequencing
     - Settle 0 waits for the drain, and the header fields.
   * - Very short dwell turns
     - Each drained word of the ``malformed`` run's turns of 1 to 3 beats equals the sum of its
       products computed again from the samples, phases and drift, at both sizes. Only the slots
       missing from a short first dwell turn are undefined.
   * - Start cut by a bus reset
     - A start whose ready cycle meets the bus reset, or whose reset comes earlier, is not taken
       and ``ERRORS`` keeps its flags. A start whose handshake edge comes first is taken and then
       aborted. Every ``ERRORS`` read that ``reset_bus`` adds expects the short-turn flag alone.
   * - Reset
     - The core outputs are checked from the second cycle after ``rst_n`` is sampled low, the bus
       outputs from the second bus edge.
   * - Drain run
     - At least 500 rounding ties per lane for a negative sine and cosine, dwell 11 in the headers,
       and stalls that follow ready stretches of 20 cycles.
   * - Aborted flag (revision A1)
     - Every ``ERRORS`` read of the ``abort`` and ``abort_flag`` runs answers OKAY with the flag
       that the run expects, ``abort_flag`` reaches every state and reset listed for it below, and
       the same stimulus at revision 0 never sets bit 3.
   * - ``REVISION`` register
     - On revision A1 a read of 0x40 to 0x43 returns 1 and 0x44 answers SLVERR. On revision A0 every
       one of these offsets answers SLVERR with data 0. Writes to ``ID``, ``REVISION`` and 0x44
       answer SLVERR on both, and the ``bus`` run reads ``REVISION`` by revision.
   * - Packets on both revisions
     - The ``abort`` run drains the same packets at both revisions, with nothing above the flags
       in the header.
   * - Four lanes
     - 320 slots with four buckets in every beat, lane 3 drained at the last slot, lane ``l`` at
       ``B + l * f``, and a turn sum that takes lane 3's sample.
   * - Four-lane vectors
     - The workload's rate is above 450 M samples/s, every ``drn_data`` bit of its packets takes
       both levels, and the ``drain`` run puts at least 400 beats of every lane on each tie.
   * - Four-lane resets and busy
     - The reset windows of ``reset_core``, ``reset_bus`` and ``reset_both`` match the three-lane
       runs, with the minimum lengths alone and together, and the ``bus`` run reads busy two bus
       edges after two starts.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic. At 3 lanes
the benches catch 28 of 30 and 18 of 20 (the bars are 26 and 14), in the run ``signoff_fn2`` of
the commit that settled the edge at which a write lands. The run ``signoff_c3``, the first with the
own SRAM model, gives the same scores and leaves the four survivors of the table below. The runs
reach 99.9% of the RTL lines and 98.9% of its branches. The one line missed is the empty default of
the register write decoder, and the branches missed are the scan bypass of the reset synchronizers
and the phase advances of 1 and 4 buckets, which only another ``LANES`` uses.

On the mended RTL of release 1.5 (run ``signoff-1.5``) the draw catches 27 of 30 and 18 of 20 on
A0 and A1, 28 of 30 and 17 of 20 on the derivative, and 27 of 30 and 18 of 20 on ``btf-lp``. The
survivors of A0 are the read-gate enable, the write enable at its delay cell, ``sram_wr_en`` without
reset and the drift's hop flag of the table below, and ``wr_data`` of an accumulator without reset.
Once ``btf-lp`` kept its older sums for slots 0 to 2 only (run ``lp-6``), its draw caught 25 of 30
and 17 of 20, under the bar of 26. Its two new survivors were the written-sum clock gate's
``scan_en`` inverted at the test enable and ``older_data`` without reset. The ``malformed`` run's
short dwell turns with gaps (release 1.5.1) catch the first (below), and the draw of ``btf-lp``
catches 26 of 30 and 17 of 20 (``make -f lp/lp.mk lp-signoff-function``); ``older_data`` without
reset changes no output (table below), and the other three survivors are A1's. On the same vectors
A0 keeps 27 of 30 and 18 of 20 and the derivative 28 of 30 and 17 of 20 (run ``layout-1.5.1``).

Two mutants of the draw were proved to change no output. One of them is bit 1 of the sign-corrected
cosine product stuck at 0. The bit is 0 already at the rounding tie of a negative value, which is
the only product where it could reach the rounded cosine.

Mutants that no test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - Clock-gate enable of a lane's Q read-data register stuck at 1
     - The SRAM output holds the last word read, so loading the register in every cycle loads the
       same word again.
   * - Write enable of a lane's I SRAM stuck at 1 at its delay cell
     - The mutant holds ``B_WEN`` high through ``u_delay_wr_req``, but ``B_MEN`` still follows the
       write enable through ``u_delay_wr_en``, and the macro ignores a port whose ``MEN`` is low. The
       SRAM sees the same accesses as without the mutant, so there is no extra write and no
       collision for the SRAM model to report.
   * - ``sram_wr_en`` of a lane's I accumulator never reset
     - At most the write in flight at the reset edge completes, and the reset discards that step,
       so the first dwell turn of the next sweep overwrites the word before it is read.
   * - ``wr_data`` of a lane's Q accumulator never reset
     - A sum left from reset is forwarded only for the slot that the write address holds from reset,
       slot 0, and every step writes slot 0 at its first marker before any add can read a kept sum.
   * - Hop flag of the drift compensator stuck at 1
     - Its snapshot is taken again only after the packet header has left, so no header or register
       read ever shows the extra value.
   * - ``older_data`` of a ``btf-lp`` accumulator never reset
     - The entry's flag and slot reset to "slot 0 kept", but the first write after a reset finds
       slot 0 on port B first, whose address also resets to 0, and that write shifts the reset
       ``written_data`` into the entry. So the value held across a reset is overwritten before any
       add can read it.

Five mutants that a port can show needed stimulus that random traffic rarely gives, and each has
its own test. The ``malformed`` run's short dwell turns with gaps catch ``btf-lp``'s written-sum
clock gate with its test enable inverted: the gate then opens in every cycle, so after an idle
cycle the entry holds the write on port B instead of the write before it, and a slot that comes
back 3 cycles later, whose SRAM read was dropped as a clash, misses its sum (packet 7 of the run
differs). The same run without those turns passes with the mutant in. The ``bus`` run reads a register one bus edge after writing it, which catches a write
condition of ``AMPLITUDE`` that is inverted. The ``drain`` run uses dwell 11, so bit 3 of ``DWELL`` is set. The reset checks include
the cycle in which the reset takes effect, which catches an ``exc_valid`` register that misses its
reset. The ``drain`` run stalls ``drn_ready`` after ready stretches of 20 cycles, so an extra port A
read would overwrite the word that a lane holds while the skid buffer is full.

Revision A1
-----------

The A1 RTL is not kept in ``rtl/``. ``make a1-rtl`` applies ``eco/a1/rtl.patch`` to a copy in
``build/a1/rtl``, and ``eco/a1/design.json`` names that copy and the A1 bench for sign-off.

Choosing the revision
~~~~~~~~~~~~~~~~~~~~~

The bench takes the revision from ``+revision``. Without it the revision is 0, and any value other
than 0 or 1 ends the run with ``BENCH FAIL``. Revision 0 reads the vectors in
``tests/cases/<run>``. Revision 1 reads ``tests/cases/a1/<run>`` when that folder exists and
``tests/cases/<run>`` otherwise, and it prints the folder that it took::

   btf_tb: revision 1 reads the vectors in tests/cases/ring

The generator writes an A1 folder only for a run whose vectors at revision 1 differ from those at
revision 0, and it removes the A1 folder of a run that no longer differs. Only ``abort``, ``bus``
and ``abort_flag`` have one. In the other nine runs every ``ERRORS`` read finds bit 3 clear and
nothing reads offset 0x40, so the model gives the same vectors at both revisions and the A1 bench
reads the A0 folder.
``make cases`` writes both revisions, and ``python3 model/btf_cases.py tests/cases --revision 1``
writes revision A1 alone.

You run the A1 bench with ``make bench-a1``. It runs ``make a1-rtl``, builds the bench on the patched
copy in ``build/tb_a1`` (``TB_A1_BUILD``) and runs the twelve A1 runs with ``+revision=1``.
``make bench`` remains the A0 bench on ``rtl/``.

Checks by revision
~~~~~~~~~~~~~~~~~~

The expected read data comes from the model at the run's revision, so every ``ERRORS`` read of an
A1 run checks bit 3. Three assertions hold the revision's own rules on top of that.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Revision A0
     - Revision A1
   * - ``a_revision``, every read of 0x40 to 0x43
     - SLVERR, data 0
     - OKAY, data 1
   * - ``a_errors``, every OKAY read of ``ERRORS``
     - bits 31:3 are zero
     - bits 31:4 are zero
   * - ``a_header``, every packet header
     - bits 255:91 are zero
     - the same, so the aborted flag never reaches the header

Runs of revision A1
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Vectors
     - Stimulus
   * - ``workload``, ``ring``, ``dwell256``, ``drain``, ``coeff``, ``malformed``, ``reset_core``,
       ``reset_bus``, ``reset_both``
     - as revision A0
     - ``tests/cases/<run>``
     - As on revision A0.
   * - ``abort``
     - 15,247
     - ``tests/cases/a1/abort``
     - The A0 stimulus with 12 ``ERRORS`` reads added. They follow the aborts that set the flag
       (in ``ARMED``, at the abort marker in ``SETTLE`` and in ``DWELL``, at the marker that would
       end the last dwell turn) and those that do not (while idle, in ``DRAIN``). Others fall
       after three starts, between an abort in ``SETTLE`` and its marker, and after the held drain.
   * - ``bus``
     - 5,785
     - ``tests/cases/a1/bus``
     - The A0 stimulus, with ``REVISION`` read at 0x40 to 0x43 and unmapped reads at 0x44, 0x45,
       0x47, 0x48, 0x80 and 0xFC. Writes at 0x3C, 0x40, 0x43 and 0x44 with full and single-byte
       strobes, each followed by reads of ``ID``, ``REVISION`` and 0x44. A write and a read of
       ``REVISION`` on the same bus edge, and ``STEP_INC`` written during a sweep and read back.
   * - ``abort_flag``
     - 15,738
     - ``tests/cases/a1/abort_flag``
     - Revision A1 alone. 28 ``ERRORS`` reads around aborts while idle, in ``ARMED``, ``SETTLE``,
       ``DWELL`` and ``DRAIN`` and too late for the last hop marker, and a start that clears the
       flag. A bus reset alone while idle, after an aborted sweep (the flag stays set), in
       ``DWELL`` and in ``ARMED`` (taken as an abort). A core reset after an aborted sweep, with
       reads inside the reset, and both resets together, each clearing the flag, then a clean
       sweep. ``REVISION`` is read during the core reset and after three of the other resets.

Sign-off figures
~~~~~~~~~~~~~~~~

The run ``signoff_a1_fn`` ran ``signoff/btf_a1.toml`` with
``--only lock,design,bench,mutants,coverage`` and ended in ``SIGNOFF PARTIAL``, with all five checks
passed. Its design file gives the bench both ``tests/cases`` and ``tests/cases/a1`` as data, and the
logs of the nine shared runs show that they read the A0 folders. All twelve runs passed, in 1.0 s
of simulation together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``signoff_a1_fn``
     - Bar
   * - Mutants caught, all modules
     - 28 of 30
     - 26
   * - Mutants caught, control logic
     - 18 of 20
     - 14
   * - Lines covered
     - 99.9% (876 of 877)
     - 90%
   * - Branches covered
     - 99.0% (383 of 387)
     - 90%

The lines and branches missed are the same as on revision A0, and the four survivors are of the
four kinds in the table above. One mutant of the default draw lies in the logic that
revision A1 adds. It holds the condition ``(state == SETTLE) || (state == DWELL)`` of
``abort_taken`` in ``btf_seq`` at 0 (number 29 in ``mutants/mutants.csv``), and the ``abort`` run
caught it because its ``ERRORS`` reads after the abort markers in ``SETTLE`` and ``DWELL`` then
return bit 3 clear.

Four-lane derivative
--------------------

The derivative ``btf_4l`` is revision A1's function at ``LANES`` = 4. Its top sets the parameter on
the block's instance ``u_btf``, so the bench drives it through the ports with no override.
``make -f 4l/4l.mk 4l-rtl`` writes its RTL into ``build/4l/rtl``, and ``4l/design.json`` names that
copy, the bench define and the vectors for sign-off.

Running the four-lane bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``BTF_4L`` defined, ``dut`` is ``btf_4l``, the bench is built for 4 lanes and 320 slots
(``adc_data`` and ``exc_data`` 64 bits), and every run reads ``tests/cases/4l/<run>``. The vectors
are written for revision A1 alone, so the bench takes revision 1 when ``+revision`` is not given
and ends a run of any other revision with ``BENCH FAIL``. Without the define the bench is the
three-lane bench of the sections above, unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench-4l``
     - writes the derivative's RTL, builds the bench with ``+define+BTF_4L`` in ``build/tb_4l``
       (``TB_4L_BUILD``) and runs the twelve runs with ``+revision=1``
   * - ``make cases-4l``
     - writes ``tests/cases/4l`` from the model (``python3 model/btf_cases.py tests/cases --lanes 4``)
   * - ``make cases``
     - writes the vectors of revisions A0 and A1 and then those of the derivative
   * - ``make signoff-function-4l``
     - writes the RTL and runs ``signoff/btf_4l.toml`` with ``--only lock,design,bench,mutants,coverage``
       into ``build/signoff_function_4l``

Every folder in ``tests/cases/4l`` is written, including those of runs whose stimulus matches A0's.
Regenerating leaves every vector file of revisions A0 and A1 as it is, and ``git diff tests/cases``
after ``make cases`` shows no change outside ``tests/cases/4l``.

What differs at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A well-formed turn has 320 beats. The last beat carries four bunches like every other, so no lane
is dropped at the last slot and every bit of ``drn_data`` carries data. Lane 3 takes the phase
``B + 3f``, and the turn sum adds four samples a beat. The bench checks these through the ports as
before: ``exc_data`` in every cycle, lane 3 included, and every drained word over all 256 bits. Each
four-lane run also prints how many bits of ``drn_data`` it saw at both levels in the data beats it
compared::

   btf_tb: 256 of 256 drn_data bits seen at both levels in data beats

Eleven runs print 256. ``dwell256`` prints 192 because 256 equal products leave bits 7:0 of every
word at zero.

The generator builds the stimulus of each run at 4 lanes with the code of revision A1's run. Three
runs differ on purpose, and only in the derivative's vectors, because the released three-lane
vectors stay as they are:

.. list-table::
   :header-rows: 1

   * - Run
     - Addition at four lanes
   * - ``bus``
     - A ``STATUS`` read two bus edges after the handshake of each of two starts, compared on the
       busy bit alone. Busy must be high from the start's handshake edge, before the core's view
       shows ``ARMED``. The model takes that edge as exact for this bit and keeps its two-cycle
       window for the state field.
   * - ``reset_core``
     - A core reset of 16 cycles while idle, a marker beat in the last cycle that the core ignores
       after it, and then a turn with no marker. Were that marker taken, the turn would be summed.
   * - ``drain``
     - Increments of the tie sweep 0x2BA00000 and 0x00E00000 instead of 0x2B800000 and 0x05000000.
       At 4 lanes every bunch of a lane has the same residue mod 4, so odd multiples of 2^23 would put
       lanes 1 and 3 alone on the rounding tie. Odd multiples of 2^21 and 2^23 in turn put 419 to
       740 beats of every lane on it, for a negative sine and for a negative cosine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles at 4 lanes
   * - ``workload``
     - 6,106
   * - ``ring``
     - 9,846
   * - ``dwell256``
     - 83,546
   * - ``drain``
     - 32,923
   * - ``abort``
     - 15,247
   * - ``coeff``
     - 16,229
   * - ``malformed``
     - 21,754
   * - ``bus``
     - 5,785
   * - ``reset_core``
     - 22,051
   * - ``reset_bus``
     - 28,780
   * - ``reset_both``
     - 14,756
   * - ``abort_flag``
     - 15,738

The workload sends 6,080 beats in 6,106 cycles and prints ``FIGURE msps 458.1``. Every run
measures an excitation latency of exactly 8 cycles.

The resets of ``reset_core``, ``reset_bus`` and ``reset_both`` are those of the three-lane runs:
each reset alone mid-traffic, a marker or a transfer in the first cycle that each reset allows,
and both resets at their minimum lengths (16 ``clk`` cycles and 8 ``axi_aclk`` cycles), alone and
together. The model tests compare the reset windows of both sizes, and the four-lane
``reset_core`` has the one reset added above.

Four-lane sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

The run ``function-4l`` ran ``signoff/btf_4l.toml`` with ``--only lock,design,bench,mutants,coverage``
and ``-j 4``, and ended in ``SIGNOFF PARTIAL`` with all five checks passed. The twelve runs took
1.1 s of simulation together. The runs ``function-4l-a0`` (``signoff/btf.toml``) and ``function-4l-a1``
(``signoff/btf_a1.toml``, after ``make a1-rtl``) ran the same checks with the changed bench, and both
ended in ``SIGNOFF PARTIAL`` with all five passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``function-4l``
     - ``function-4l-a0``
     - ``function-4l-a1``
     - Bar
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
     - 14
   * - Lines covered
     - 99.9% (874 of 875)
     - 99.9% (865 of 866)
     - 99.9% (876 of 877)
     - 90%
   * - Branches covered
     - 98.7% (379 of 384)
     - 99.0% (378 of 382)
     - 99.0% (383 of 387)
     - 90%
   * - ``bench_msps``
     - 458.1
     - 343.9
     - 343.9
     - 300
   * - Excitation latency, cycles
     - 8 to 8
     - 8 to 8
     - 8 to 8
     - 8, spread 0

At 4 lanes the line missed is the empty default of the register write decoder. The branches
missed are that default, the scan bypass of the reset synchronizers, and the phase advances of 1
and 2 buckets and the zero arm of the advance of 4, which are constant at 4 lanes.

The mutant draw at 4 lanes is not the draw at 3 lanes, because the RTL is read through its own
top. An earlier run into the same folder, before the ``bus`` reads of busy were added, caught 17 of
20 in control logic. The fifth survivor was ``seen_state != 3'd0`` inverted in the clear of ``start_pending`` in
``btf_axi``, which lets busy fall for one bus cycle after a start and is now caught by the ``bus``
run. These four survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``~abort_level_q`` inverted in ``abort_hit`` of ``btf_seq``
     - The abort then takes effect one core cycle later, inside the 8 cycles after the bus edge in
       which the interface document lets a marker go either way. The generator keeps every marker
       out of that window.
   * - ``beat_marker`` of ``btf_input`` never reset
     - After a core reset the register can hold a marker in the first cycle that the core leaves
       reset, while ``beat_valid`` is still low. It can only open the turn sum. Beats are counted only
       after a marker that the core takes, so the sum is empty and the recursion's extra update leaves
       its zero state at zero.
   * - ``hop`` stuck at 1 as the load condition of ``hdr_dwell`` in ``btf_seq``
     - ``dwell`` changes only at an accepted start, which comes only when the block is idle, once
       every header has been sent. Loading the header field in every cycle loads the same value.
   * - The load of ``header_issued`` in ``btf_drain`` stuck at 1
     - A drain starts with no word outstanding, so a read is issued in its first cycle and sets the
       flag in that cycle either way. Outside a drain the flag is not used.

Not run at four lanes
~~~~~~~~~~~~~~~~~~~~~

The derivative's gate-level simulation, power activity run and every check of its netlists and
layout were not run, because its synthesis and layout are not part of this record. Its
configuration has no ``[[rebuilt]]`` views and no die area goal yet.

Not run
-------

The bench, the model tests, coverage and the mutant check with its default draw were run on the
RTL at 3 lanes. The sign-off run's gate-level simulation runs the eleven bench runs on the
synthesized and on the final netlist, with the four seeds of the vectors (run ``signoff-eco3``: 22
of 22 passed). No draw at 3 lanes contained an extra port A read, so the stall test has not yet
been seen to catch one.

With the own SRAM model, the gate-level simulation ran as ``signoff_c3_gatesim`` on the synthesized
and final netlists present at that time, and 22 of 22 passed with no collision. The power check's
activity run has not been run with the model. No run has a dwell turn short enough for a beat read
to meet the write of its own slot in one cycle, so the read that ``btf_accum`` drops in that case is
never exercised and the collision check has nothing to see there.

For revision A1 the bench, the model tests, coverage and the mutant check with its default draw
were run on the patched RTL at 3 lanes. The run ``signoff_a1_fn`` left out the gate-level
simulation and every check of the netlists and the layout.

The project's own checks
------------------------

``make signoff`` runs these beside ``signoff run``, on the ECO database, and fails if any of them
fails. Each one has a bad input that it must fail on, run by ``make check-bad-inputs``,
``make check-slices-bad`` and ``make check-floorplan-bad`` in CI.

.. list-table::
   :header-rows: 1

   * - Check
     - What it judges
     - Bad input
   * - scan flush (``scripts/checks/scan_flush.py``)
     - a pattern shifted through each of the 8 chains of the final netlist at 25 MHz, in Verilator
       with cells read from the Liberty
     - a netlist with a broken chain, and one with ``scan_en`` tied
   * - four-state reset (``scripts/checks/four_state.sh``)
     - no control output is unknown after reset, in Icarus, on the RTL and the final netlist
     - a top whose output has no reset
   * - clock tree (``scripts/checks/clock_tree.tcl``)
     - insertion delay at most 2.7 ns and skew at most 0.6 ns over every register and SRAM clock pin
       of each clock, at the slow and fast corners, each on sign-off's parasitics of that corner
       (``make signoff``)
     - a report over both limits
   * - current density (``scripts/checks/current_density.py``)
     - each supply shape's current from sign-off's ``ir/NET.current.csv`` against the technology
       LEF's ``DCCURRENTDENSITY``
     - a current file with a shape over its limit
   * - supply straps (``scripts/checks/current_density.py --straps``)
     - the TopMetal1 straps and the TopVia1 and Via4 arrays under them at the fast-corner current
       (sign-off's ``power_mw`` over its corner's supply, times the ratio of fast to typical
       current that ``scripts/checks/corner_current.tcl`` computes on the same activity with each
       corner's parasitics), with the chip's joins at
       most 200 um apart along each strap, so that a strap carries at most the taps of one 200 um
       stretch
     - ten taps of 3.6 mA within 200 um of one strap; a factor table with an unparsed line; the
       corner current run with no database
   * - scan enable (``scripts/checks/scan_enable.tcl``)
     - arrival of ``scan_en`` at every scan flop and clock gate and of ``scan_mode`` at every load,
       from the port, in shift with both case analyses lifted, at the slow corner with the final
       parasitics, within the shift period less the input delay (24 ns), and a load that no timed
       path reaches fails
     - a report with a clock gate at 24.6 ns, and one with a clock gate that no path reaches
   * - TopMetal2 (``scripts/checks/no_topmetal2.py``)
     - nothing is drawn on TopMetal2 in the GDS
     - a DEF with a TopMetal2 wire, and a GDS with a TopMetal2 box
   * - antenna, no credit for distant drivers (``scripts/checks/antenna_strict.py``)
     - the kit's antenna deck, edited at run time so that a gate counts as protected only by more
       than 0.16 um2 of diode area joined at or below the layer judged, on the final GDS; every item
       fails
     - a report with one gate at a cumulative ratio of 238.9
   * - kit's decks on the SRAM frame (``scripts/checks/sram_edges.py``)
     - the kit's main deck (``ihp-sg13g2.drc``) and maximal deck (``sg13g2_maximal.drc``), in flat
       mode, on a strip 8 um to each side of every edge of every SRAM, cut out of the final GDS;
       a marker fails unless it lies within 3 um of a cut line or an SRAM of the same orientation,
       cut alone, gives it at the same place (the kit's own)
     - two of the kit's SRAMs whose top edges touch, as lanes 1 and 2 stood until release 1.5.1
       (NW.b and M2.b); the same pair 4 um apart must pass (``make check-sram-edges-apart``, in CI)
   * - bit slices (``scripts/flow/check_slices.py``)
     - sliced registers within 10 um of their sites, SRAM read capture within 30 um of ``A_DOUT``
     - a report with displaced registers
   * - fanout after detailed routing (``flow/route_fanout.tcl``, in the route stage)
     - no signal net has more than 8 loads, antenna diodes counted, once the router's antenna
       repair and the split that follows it are done; the route stage stops otherwise
     - the routed block with one net loaded to 9 by unplaced diodes and no split round
       (``make check-route-fanout-bad``, in ``make signoff``, since it needs the routed block)
   * - floorplan (``scripts/flow/check_floorplan.py``)
     - utilization, SRAM rows, orientations and supplies, every two SRAMs at least 3.99 um apart,
       pins, hold delay cells, the 8 scan chains and the top routing layer of the placed database
     - measurements that break each of these rules

The kit's own antenna deck, as sign-off runs it, counts any diffusion on a net, even a driver that
joins the gate only through a higher metal, and a small driver's drain as a diode. On the ``eco3``
database the stricter copy found one net: ``A_ADDR[8]`` of lane 1's in-phase SRAM, driven by the
wrapper's delay cell from 280 um away on Metal3, at a cumulative ratio of 238.9 on Metal3 (the
limit is 200). The ECO puts an ``sg13g2_antennanp`` beside that pin.

Sign-off's DRC takes the kit's SRAMs as black boxes: it checks spacing and shorts to their metal,
not the rules between one SRAM's drawn shapes and another's. Until release 1.5.1 the top edges of
lanes 1 and 2 touched, and every part broke the kit's NWell space (NW.b, 0.62 um) and Metal2 space
(M2.b, 0.21 um) along them while sign-off passed. The SRAM frame check stands in for sign-off there
(a ``tool:`` row in ``signoff/pending``). It reads the SRAMs' places from the GDS and their outline
from the kit's LEF. Markers within 3 um of a cut line come from the cut itself (a shape cut short);
on the two-SRAM inputs every such marker lay at the cut lines, and none of the SRAM's own markers
lay inside the margin. The whole die has not been run through the maximal deck.

Released inputs
~~~~~~~~~~~~~~~

Revision A1's masks are made on revision A0's routed database, and the four-lane derivative and the
low-power implementation are built beside them, so every file that A0's, A1's or the derivative's
databases and views are made from must stay as it was at the latest release, 1.5.2 (commit 05dfca2). These are the
files in ``rtl/``, ``constraints/``, ``flow/``, ``eco/a1/``, ``4l/``, ``scripts/flow/`` and
``scripts/views/``, the design file ``design.json`` and the antenna list of the ECO
(``scripts/checks/antenna_strict.py``), and, since the benches read them, ``tb/``, ``model/`` and
``tests/cases/``. The make files ``flow/flow.mk``, ``eco/a1/a1.mk`` and ``4l/4l.mk`` are left out,
because targets can be added to them, and so are the own checks' bad inputs in ``tests/cases/checks``
and the low-power implementation's own cases in ``tests/cases/lp``. ``signoff/released_inputs.sha256``
holds the SHA-256 of each of the 301 files as that commit holds it, and it is written from the
commit, not from the work tree, by ``python3 scripts/checks/released_inputs.py write``.

``make check-released`` compares the work tree with that list. It fails on a file that differs, is
missing or is new in one of those folders, and prints its name, and it fails on a list that can't
be read, has a line it can't parse or names no file. ``make check-released-bad`` runs it on a
changed, a missing and a new file, an altered hash, a cut line and a list with no entry, and passes
only when each of them fails for its own reason. CI runs both.

Side-by-side check of A1 and the low-power RTL
----------------------------------------------

The low-power implementation must be cycle for cycle identical to revision A1 at every output port.
This check (design review item LP-EQUIV) simulates both RTL copies in one Verilator model, drives
them with the same inputs and compares ``exc_valid``, ``exc_data``, ``drn_valid``, ``drn_last``,
``drn_data``, every ``s_axi_*`` output and ``scan_out`` at every falling edge of ``clk``, from the
edge at which the power-up reset takes effect. The first cycle with a difference ends the run with
one ``MISMATCH`` line for each port that differs, giving both values, then ``LP-EQUIV FAIL`` and a
non-zero exit.

Revision A1's RTL is written by ``eco/a1/apply_patch.sh`` and the LP RTL by ``lp/make_rtl.sh``, both
into the build folder. Every module of the LP copy is then renamed with the prefix ``lp_``, so the
testbench instantiates ``btf`` and ``lp_btf`` side by side. Both copies share the SRAM model
``tb/btf_sram_model.sv`` and the kit's cell models. The simulator is built with ``--x-initial 0``,
so registers without reset start at zero in both copies. An SRAM collision in either copy also
fails the run, because the word read is undefined and two states would hide it.

Running the check
~~~~~~~~~~~~~~~~~

From the repository root you run::

   make -f lp/equiv/equiv.mk lp-equiv
   make -f lp/equiv/equiv.mk lp-equiv-bad
   make -f lp/equiv/equiv.mk lp-equiv-short

The same targets work where ``lp/lp.mk`` includes the file. ``lp-equiv`` runs every seed and ends
with ``LP-EQUIV PASS`` when all of them pass. ``lp-equiv-bad`` builds the LP RTL from a copy of
``lp/rtl.patch`` edited by ``tests/cases/lp/enable_inverted.sed``, which inverts the enable of the
sequencer's new header gate, and passes only when every seed ends on a
mismatch (``LP-EQUIV BAD INPUT CAUGHT``). ``lp-equiv-short`` does the same with
``tests/cases/lp/kept_two_slots.sed``, which keeps the older sums of slots 0 and 1 only. That copy
fails only where slot 2 comes back 3 cycles after its last write, so the target shows that the
stimulus reaches the kept sums. It takes about 12 seconds with its build and is not run in CI. The
simulator is built again only when the content of a source changes. Each seed runs as one process
of one thread, and its log is ``build/lp_equiv/<good, bad or short>/logs/seed_<n>.log``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``LP_EQUIV_SEEDS``
     - 1 to 6
     - seeds of ``lp-equiv``
   * - ``LP_EQUIV_BAD_SEEDS``
     - 1 2
     - seeds of ``lp-equiv-bad``
   * - ``LP_EQUIV_SHORT_SEEDS``
     - 1 2
     - seeds of ``lp-equiv-short``
   * - ``LP_EQUIV_THREADS``
     - 4
     - Verilator build jobs, and seeds run at a time
   * - ``LP_EQUIV_CYCLES``
     - 0
     - ``clk`` cycles of a run, 0 for the testbench's 5,000,000
   * - ``LP_EQUIV_PATCH``
     - ``lp/rtl.patch``
     - patch of the LP RTL
   * - ``LP_EQUIV_BUILD``
     - ``build/lp_equiv``
     - build folder

A seed can also be run by hand, for example
``build/lp_equiv/good/obj/Vlp_equiv_tb +seed=7 +cycles=1000000``. ``+malformed`` sets the malformed
turns per 1,000 turns (20 by default). With ``+malformed=0`` the dwell runs of short turns are left
out as well, so that run fails on the kept sums it never reaches.

Stimulus
~~~~~~~~

The sample stream runs without a break: turns of 427 beats, back to back, at the ring rate (491
cycles), with random gaps, and a few sparse ones, plus 2% malformed turns (short, very short, long
or without a marker). ``adc_data`` follows a per-bunch pattern with a slow offset, noise and
full-scale samples, and one turn in ten is fully random. Between beats ``adc_turn`` and
``adc_data`` carry junk.

One dwell period in three runs on short turns. The testbench tells from revision A1's sequencer
state whether the next marker will be taken in ``DWELL``, and every turn of such a period then has
1 to 4 beats, three in four of them back to back and the rest with 1 to 3 empty cycles. Turns of 1
to 3 beats bring a slot back within three writes, so the accumulators add to each of their kept
sums, and a turn of 4 beats is the first that does not.

The bus master on ``axi_aclk`` holds one write and one read at a time, with random delays on every
channel. A plan programs short sweeps (1 to 4 steps, settle 0 to 3 and dwell 1 to 3 turns, random
increments, amplitudes and now and then coefficient sets), starts them and aborts them in each
sequencer state in turn, one abort in three aimed at the cycles before a marker. A few longer sweeps
(up to 40 steps, dwell up to 256 or settle up to 255 turns) make the counters' high bits toggle.
Between the plan's writes the master reads every register and unmapped offsets, and writes values
out of range, partial strobes, read-only and unmapped offsets, both ``CTRL`` bits, ``CTRL`` without
``wstrb[0]``, and now and then a stray start or abort.

``drn_ready`` runs in stretches that are held high, random, in short stalls after ready runs, held
low or mostly low, and one last dwell turn in three is stalled for 60 to 1,500 cycles across its
hop. Core and bus resets come alone and together (in one cycle or a few cycles apart), half of them
at the minimum length of 16 ``clk`` cycles (8 bus cycles for ``axi_aresetn``), in a sweep, within
a few cycles of a start write or just behind a hop marker. ``scan_en`` and ``scan_mode`` stay low
and ``scan_in`` is random.

A run ends with a coverage summary and fails unless it saw an abort in each of the five states, a
hop, a hop with ``drn_ready`` low, a packet, a core reset alone, a bus reset alone, both resets, a
reset of the minimum length, a refused write, a read of every register word, and accumulating
writes that add to each of the three kept sums (``hit_writing``, ``hit_written`` and ``hit_older``
taking effect in revision A1's accumulators, counted over all lanes and both channels).

Limits
~~~~~~

The comparison sees the ports alone, so a difference that stays inside the block during a run is
not found. A kept sum that is taken in place of an equal SRAM word is one such difference, so the
LP copy edited by ``tests/cases/lp/older_gate_flag.sed`` (the older sum's gate enabled by the flag
of the write on port B) passes. Its older sum goes stale only after slots 2 and 3 of one turn, and
the only slot that can then match it is slot 1, whose SRAM word by then holds the same sum. The
check runs the RTL at zero delay, with the kit's clock-gate model, and it says nothing about
glitches or timing of the gated clocks. Scan shift and ``scan_mode`` are never used. The
accumulators stay far from their bound, step indices stay below 40, and inputs change only at the
falling edge of ``clk``.
