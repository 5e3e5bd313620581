First placement of the four-lane derivative (place-4l) and its RTL freeze
=========================================================================

Run ``place-4l`` took the derivative from the synthesized netlist of run ``synth-4l-a1`` through
the floorplan, global placement with the bit slices and scan stitching, repair and detailed
placement (``make 4l-place`` with 8 threads, commit 294da51 with the derivative's hooks). The
outline comes from the released outline method at 54% and 1.6:1 (``flow/outline.tcl``):

.. code-block:: text

   outline: standard cells at floorplan (um2)            827697
   outline: macros (um2)                                 1205201
   outline: SRAM rows (lanes)                            4
   outline: core width (um)                              2455.68
   outline: core height (um)                             1534.68
   outline: channel height (um)                          327.80
   outline: left region width (um)                       1024.70
   outline: die width (um)                               2475.84
   outline: die height (um)                              1557.36

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed instances, area
     - 62,855, 2,078,100 um2 (SRAMs 1,205,201 um2)
   * - utilization at the floorplan
     - 53.94%
   * - scan chains
     - chains 0 to 6 of 724 or 725 flops on ``clk``, chain 7 of 330 on ``axi_aclk``
   * - spare cells
     - nine clusters, 62 spare flops and 477 spare gates (``btf`` has 56 and 419 in eight; lane 3's cluster is new)
   * - sliced and drain registers off their site
     - 0 of 1,216; farthest ``rd_data`` 15.54 um from its ``A_DOUT`` pin
   * - floorplan check (``make 4l-check-floorplan``)
     - pass

Timing at the slow corner with ideal clocks and placement parasitics, functional mode
(``scan_en`` and ``scan_mode`` held low), by the path classes that four lanes put at risk
(``4l/scripts/place_paths.tcl``):

.. code-block:: text

   place_paths: drift sum                          0.540 ns  u_btf.u_drift.part_high[23]/D
   place_paths: lane 3 phase                       2.001 ns  u_btf.u_lane_front[3].u_phase.sine_product[24]/D
   place_paths: lane 0 phase                       2.352 ns  u_btf.u_lane_front[0].u_phase.sine_product[24]/D
   place_paths: drain output, channel A            0.612 ns  u_btf.u_drain.drn_data[100]/D
   place_paths: drain output, channel B            0.256 ns  u_btf.u_drain.drn_data[170]/D
   place_paths: drain skid registers               4.144 ns  u_btf.u_drain.skid_data_1[3]/D
   place_paths: drn_ready to registers             0.256 ns  u_btf.u_drain.drn_data[170]/D
   place_paths: bus inputs                         5.682 ns  u_btf.u_axi.write_index[0]/D
   place_paths: bus registers                      5.682 ns  u_btf.u_axi.write_index[0]/D
   place_paths: SRAM read data                     1.204 ns  u_btf.u_lane[1].u_core.u_accum_i.rd_data[0]/D

.. list-table::
   :header-rows: 1

   * - View
     - ``btf`` (run ``place-3l``)
     - ``btf_4l``
   * - functional WNS at slow (ns)
     - +0.036
     - +0.256
   * - functional TNS (ns)
     - 0
     - 0

The worst path runs from ``drn_ready`` through the stall decode and a buffer tree of five stages
to the output registers of channel B's drain bits. It has 0.26 ns to spare with ideal clocks. The
drift sum of four samples a beat keeps 0.54 ns, since its partial sums are registered before the
close of the turn, and lane 3's ``3 * f`` phase term keeps 2.0 ns. No path calls for a change at
four lanes, so the derivative has no RTL patch of its own.

RTL freeze
----------

The derivative's RTL is frozen at the commit that adds this record: ``rtl/`` (release 1.1's RTL,
frozen at 1ddd71f) with ``eco/a1/rtl.patch`` (revision A1) and the top ``4l/rtl/btf_4l.sv``, and no
four-lane patch. Its outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core
     - 2,455.68 x 1,534.68 um (3,768,683 um2), aspect 1.600
   * - die
     - 2,475.84 x 1,557.36 um
   * - die area
     - 3,855,774 um2

The die area stands as the goal ``die_area_um2`` of the derivative's sign-off configuration, in a
window of 100 um2 (3,855,700 to 3,855,800 um2). Later changes fit that outline.
