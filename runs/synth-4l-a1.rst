Synthesis of the four-lane derivative (synth-4l-a1)
===================================================

Run ``synth-4l-a1`` synthesized the derivative's RTL (``rtl/`` with revision A1's patch and the
top ``btf_4l``, which instantiates ``btf`` with ``LANES = 4``) with the released synthesis script
and settings (``flow/synth.tcl``, ``flow/synth.mk``), through ``make 4l-synth`` at commit 294da51.
The count by unit is the stage's own report (``synth_units.txt``):

.. code-block:: text

   unit                               module     inst    cells no ABC buf   area um2
   u_lane[L].u_core                   btf_lane      4    20184      19185     260472
   u_lane_front[L].u_phase            btf_phase     4    13118      12546     152439
   u_lane_front[L].u_exc              btf_exc       4     7848       7492      85921
   u_input                            btf_input     1      174        172       4924
   u_delay                            btf_delay     1     1333       1309      35900
   u_drift                            btf_drift     1     6765       6448      84404
   u_seq                              btf_seq       1     1906       1788      32092
   u_axi                              btf_axi       1     1944       1793      30713
   u_drain                            btf_drain     1     3317       3076      73144
   top level (synchronizers, glue)    btf           1       27         19        552
   standard cells                                        56616      53828     760560
   SRAM macros                        RM_IHPSG13_2P_512x32_c2_bm_bist x 8, 1205201 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btf`` A0 (run ``release-1.2``)
     - ``btf_4l``
   * - synthesized standard cells
     - 45,690
     - 56,616
   * - without ABC buffers
     - 43,329
     - 53,828
   * - standard-cell area (um2)
     - 613,741
     - 760,560
   * - SRAMs
     - 6
     - 8

The count is within 0.7% of the 57,000 cells planned for four lanes (Gislaved-BTF specification,
section Four-lane derivative), and under the specification's ceiling of 62,000 cells. The lane units grow by a
third with the fourth lane, while the drift compensator, sequencer and bus interface keep the
three-lane size. The drain grows by its 64 live bits of ``drn_data[255:192]``.
