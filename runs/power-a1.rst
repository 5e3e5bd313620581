Run power-a1: where revision A1's power goes
=============================================

Revision A1 takes 53.55 mW at the typical corner over the sustained workload (sign-off's ``power_mw``,
run ``release-1.3``, equal to run ``release-1.2``). This record breaks that figure down before the
low-power implementation changes anything, and ranks the causes that the implementation works on.

Two sign-off power checks of A1's final database were read. The whole run is the check of run
``release-1.3``. The dwell window is ``signoff run signoff/btf_a1_dwell.toml --only power`` on the same
database (run ``a1-dwell``), which counts the activity from 26,300 to 33,700 ns only. That window holds the
two dwell turns of step 1 (workload lines 3,015 to 3,869, from the turn marker to the hop), each end moved
10 and 6 cycles later for the pipeline from the port to the SRAM write. Every beat in it is accumulated, as
in the 64 to 256 dwell turns of a real sweep. ``make -f lp/power.mk lp-power-breakdown-a1``
(``lp/scripts/power_breakdown.py``) sums each check's ``power/instances.tsv`` by unit, by cell kind and by
register. Cells without a name of their own take the unit of the registers that their output reaches, and
each table adds up to the check's total within 0.1%.

Groups
------

Sign-off's own group figures, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Whole run
     - Dwell window
   * - Clock network (tree buffers, clock gates, dummy loads)
     - 12.84
     - 15.02
   * - Sequential (flip-flops)
     - 18.16
     - 21.90
   * - Combinational
     - 12.52
     - 15.15
   * - SRAM macros (``macro_power_mw``)
     - 10.04
     - 36.20
   * - Internal
     - 38.94
     - 70.87
   * - Switching
     - 14.60
     - 17.38
   * - Leakage
     - 0.01
     - 0.01
   * - **Total** (``power_mw``)
     - **53.55**
     - **88.26**

The window takes 65% more than the whole run, and almost all of the difference is the SRAMs, which are
read and written on every beat of a dwell turn. The standard cells take 43.5 mW over the whole run and
52.1 mW in the window. The SRAM figure is left as it is, since its clock, enable and address pins are
driven as in A1, so the window's goal of 79.4 mW (10% below A1) must come from 52.1 mW of standard cells:
a cut of 8.8 mW, or 17% of them.

By cell kind
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Whole run (mW)
     - Dwell window (mW)
   * - Flip-flops
     - 4,333
     - 17.89
     - 21.62
   * - Clock tree buffers (``sg13g2_buf_8`` below the taps)
     - 1,279
     - 10.81
     - 12.80
   * - Arithmetic and other logic
     - 38,290
     - 10.33
     - 12.43
   * - SRAM macros
     - 6
     - 10.04
     - 36.20
   * - Repair and port buffers
     - 3,905
     - 1.89
     - 2.16
   * - Clock lift and balance stages
     - 172
     - 0.75
     - 0.75
   * - Clock gates
     - 179
     - 0.51
     - 0.69
   * - Clock dummy loads
     - 338
     - 0.42
     - 0.43
   * - Clock trunk, spine and tap buffers (``sg13g2_buf_16``)
     - 13
     - 0.35
     - 0.35
   * - Hold delay cells
     - 898
     - 0.30
     - 0.57
   * - Spare cells
     - 594
     - 0.27
     - 0.27

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Whole run (mW)
     - Dwell window (mW)
   * - SRAMs with their capture, write and hold cells (``u_lane[*].u_core.u_sram_i`` and ``_q``)
     - 10.28
     - 36.70
   * - Clock network
     - 12.84
     - 15.02
   * - Phase generators (``u_lane_front[*].u_phase``)
     - 7.62
     - 9.07
   * - Demodulators (``u_lane[*].u_core.u_demod_i`` and ``_q``)
     - 7.07
     - 10.00
   * - Drift delay line and tags (``u_delay``)
     - 3.85
     - 3.97
   * - Excitation scalers (``u_lane_front[*].u_exc``)
     - 2.74
     - 3.28
   * - Accumulators (``u_lane[*].u_core.u_accum_i`` and ``_q``)
     - 2.38
     - 3.74
   * - Sweep sequencer (``u_seq``)
     - 1.99
     - 2.14
   * - Drain engine (``u_drain``)
     - 1.63
     - 0.91
   * - Drift compensator (``u_drift``)
     - 0.97
     - 0.98
   * - Bus interface (``u_axi``)
     - 0.78
     - 0.79
   * - Input register (``u_input``)
     - 0.68
     - 0.68
   * - Spares, ports, synchronizers and lane glue
     - 0.72
     - 0.99

The datapath units take their power where they do real work: their registers change on almost every beat
(Q at 35 to 57 MHz of the 115 MHz clock), and the gated demodulator and accumulator registers already stop
outside dwell and drain.

Registers that hold
-------------------

A flip-flop whose clock pin takes every edge but whose output stays put still spends about 4.9 uW on
``clk`` and 2.5 uW on ``axi_aclk``, all of it clock-pin energy. In the dwell window 845 flip-flops
(3.46 mW) hold like that. The large ones, all with a load enable that the synthesis maps to a multiplexer
in front of the flop:

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Dwell window (mW)
     - Loaded on
   * - ``u_seq`` configuration copy (``num_steps``, ``dwell``, ``settle``, ``step_inc``, ``amplitude``,
       ``coef_*``)
     - 158
     - 0.80
     - an accepted start
   * - ``u_seq.next_inc``
     - 32
     - 0.16
     - a start or a frequency switch
   * - ``u_seq.phase_inc``
     - 32
     - 0.17
     - a frequency switch, and cleared every cycle in ``IDLE`` and ``DRAIN``
   * - ``u_seq`` header and step (``hdr_inc``, ``hdr_step``, ``hdr_dwell``, ``step``)
     - 65
     - 0.35
     - a start or a hop
   * - ``u_axi`` register file
     - 190
     - 0.47
     - a bus write that is taken
   * - ``u_axi`` write capture (``write_index``, ``write_data``, ``write_strobe``)
     - 42
     - 0.10
     - the write address and data handshake
   * - ``u_axi.s_axi_rdata``
     - 32
     - 0.08
     - the read address handshake, and cleared when the read data is taken
   * - Spare flip-flops
     - 56
     - 0.27
     - never (kept on the clock and in the chains for metal fixes)

The rest are single flags and short counters spread over every unit, and the two status stages of the bus
interface, which have no reset and follow the core's status on every edge.

Causes, ranked
--------------

1. **Clock tree cells.** Every buffer below the taps is an ``sg13g2_buf_8`` (1,279 of them, plus 172 lift
   stages and 338 dummy loads), chosen by the tree builder from its list of ``buf_4`` and ``buf_8``. A leaf
   drives at most eight clock pins within 200 um, about 45 fF, which a ``buf_4`` drives within the slew
   limits. A ``buf_8`` has 8.6 fF of input load against 3.7 fF, and about twice the internal energy. With
   ``buf_4`` throughout and no dummy loads, the tree's internal power should halve and its switching fall by
   the buffers' input load. Estimated saving: 5.5 mW in the window, 5.0 mW over the whole run.
2. **Registers clocked while they hold.** Gating the seven groups in the table above (551 flops) with the
   existing clock gate saves their clock-pin energy and the leaf buffers below them. Estimated saving:
   2.2 mW in the window and over the whole run.
3. **Sizing and buffers left from closure.** Repair and port buffers take 2.2 mW in the window, and the
   logic carries cells upsized on paths that later gained slack. Recovering power on paths with slack is
   estimated at 0.5 mW.
4. **Hold delay cells** on the SRAMs' registered inputs take 0.57 mW in the window. Taking part of the hold
   from the SRAMs' clock arrival could save up to 0.3 mW, at a cost in skew margin.
5. **Datapath switching whose result is not used.** Outside dwell the multipliers still switch on every
   sample, but the dwell window has no such beats, and the drain's inputs switch with the SRAMs' read data
   during dwell for 0.9 mW at most. Estimated saving: under 0.5 mW in the window, about 1 mW over the whole
   run, for logic on timing-critical paths.

Items 1 and 2 together are estimated at 7.7 mW in the window against the 8.8 mW needed, so item 3 is
needed as well. The low-power implementation's attempts and their figures are in ``runs/power-lp.rst``.
