Sizing synthesis
================

The first synthesis of the full RTL sets ``LANES`` to the value whose cell count comes nearest the
planned 31,000 cells. Five syntheses of commit 5b11762 were run with the project's synthesis script
(``flow/synth.tcl``) and the flow's settings, changing one setting at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - LANES
     - Adder map
     - ABC script
     - Cells
     - Without ABC buffers
     - Cell area (um2)
   * - synth-4l-ks
     - 4
     - Kogge-Stone
     - ``ABC_AREA = 1``
     - 56,299
     - 53,470
     - 745,417
   * - synth-4l
     - 4
     - Yosys default
     - ``ABC_AREA = 1``
     - 51,551
     - 48,844
     - 717,518
   * - synth-3l
     - 3
     - Yosys default
     - ``ABC_AREA = 1``
     - 41,453
     - 39,184
     - 575,194
   * - synth-4l-abc0
     - 4
     - Yosys default
     - ``ABC_AREA = 0``
     - 65,236
     - 57,802
     - 860,136
   * - synth-3l-abc0
     - 3
     - Yosys default
     - ``ABC_AREA = 0``
     - 53,012
     - 46,851
     - 694,986

The cells of synth-3l by unit:

.. code-block:: text

   unit                               module     inst    cells no ABC buf   area um2
   u_lane[L].u_core                   btf_lane      3    13633      12891     185304
   u_lane_front[L].u_phase            btf_phase     3     8926       8507     108050
   u_lane_front[L].u_exc              btf_exc       3     5541       5286      63352
   u_input                            btf_input     1      164        161       4179
   u_delay                            btf_delay     1      813        792      20417
   u_drift                            btf_drift     1     5872       5594      73137
   u_seq                              btf_seq       1     1925       1784      33384
   u_axi                              btf_axi       1     1918       1764      30822
   u_drain                            btf_drain     1     2634       2386      55999
   top level (synchronizers, glue)    btf           1       27         19        552
   standard cells                                        41453      39184     575194
   SRAM macros                        RM_IHPSG13_2P_512x32_c2_bm_bist x 6, 903901 um2

Three lanes come nearest the planned size (41,453 cells against 51,551), so ``LANES`` is 3. The
block then takes 345 M samples/s against the 300 M that the ring needs, and holds six SRAMs instead
of eight. The Kogge-Stone adder map costs 9% more cells. The RTL keeps every adder short per stage,
so it was dropped, and the placed timing of the next run shows whether any stage misses for it. The
default ABC script gave more cells here, not fewer, so ``ABC_AREA = 1`` stays.

The arithmetic dominates the count. Each lane has a 16x16 excitation multiply, two 16x16
demodulator multiplies and two interpolation multiplies, and IHP SG13G2 has no full-adder cell, so
every adder bit costs several cells. The plan's estimate of 28,000 to 34,000 cells at 4 lanes was
low by about half.

Not run: timing of these netlists. The placed timing of the chosen size is in the placement
records.
